source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_eco_lib.tcl
set work $build/route
set round $::env(METAL_ECO_ROUND)

# The spliced DEF is checked afresh around the changed nets, with every net regular. A marker on
# a changed net after the first round, whose router saw the held wires as special wires, sends
# the stage to a round with the nearby held nets regular; a marker after that is kept out of
# the next round's route.
read_layout $build/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed [dict create]
foreach name [changed_nets $work/changes.txt] {
  dict set changed $name 1
}

# windows 2 um around the changed nets' shapes, merged where they overlap
# One box around all of them could span the die, and the checker took 17.5 GB for the whole
# of 22,000 cells.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set die [$block getDieArea]
set margin [dbu 2.0]
set windows {}
dict for {name -} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set window [list [expr {max([$die xMin], [$shape xMin] - $margin)}] [expr {max([$die yMin], [$shape yMin] - $margin)}] \
        [expr {min([$die xMax], [$shape xMax] + $margin)}] [expr {min([$die yMax], [$shape yMax] + $margin)}]]
      set merging 1
      while {$merging} {
        set merging 0
        set others {}
        foreach other $windows {
          lassign $window x1 y1 x2 y2
          lassign $other ox1 oy1 ox2 oy2
          if {$x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1} {
            set window [box_union $window {*}$other]
            set merging 1
          } else {
            lappend others $other
          }
        }
        set windows $others
      }
      lappend windows $window
    }
  }
}
if {$windows eq {}} {
  error "metal eco: no changed net has a wire"
}
set report $work/check_$round.rpt
set text ""
foreach window $windows {
  drt::check_drc -box $window -output_file $report
  set channel [open $report]
  append text [read $channel]
  close $channel
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel

# markers on changed nets
set found [regexp -all -inline \
  {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} $text]
if {[llength $found] != 8 * [regexp -all {violation type:} $text]} {
  error "metal eco: $report not understood"
}

# A keep-out must overlap the offending new shape, because the router takes a keep-out for a
# fixed shape too and passed a thin one in the marker's gap unchanged. Each marker grows by the
# layer's spacing.
set keepouts {}
foreach {match type sources x1 y1 x2 y2 layer} $found {
  set ours 0
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {!$ours} {
    puts "metal eco: round $round: $type on $layer ($sources) left, since no changed net is in it"
    continue
  }
  set grow [[$tech findLayer $layer] getSpacing]
  puts "metal eco: round $round: $type on $layer ($sources) at $x1 $y1"
  lappend keepouts [list $layer [expr {[dbu $x1] - $grow}] [expr {[dbu $y1] - $grow}] [expr {[dbu $x2] + $grow}] [expr {[dbu $y2] + $grow}]]
}
if {$round > 1} {
  set channel [open $work/keepouts.txt a]
  foreach keepout $keepouts {
    puts $channel $keepout
  }
  close $channel
}
set markers [llength $keepouts]
puts "metal eco: round $round: $markers markers on the changed nets in [llength $windows] windows"
set channel [open $work/markers_$round.txt w]
puts -nonewline $channel [expr {$markers ? "$markers\n" : ""}]
close $channel
