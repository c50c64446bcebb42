source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_eco_lib.tcl
set work $build/route
set round $::env(METAL_ECO_ROUND)
set held_def $work/held.def

# Every net but the changed ones has FIXED wiring in this DEF (scripts/metal_eco_def.py hold).
read_layout $held_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed [dict create]
foreach name [changed_nets $work/changes.txt] {
  dict set changed $name 1
}

# router patches of the held nets
# The wire path iterator gives segments and vias but not the rectangles that the router adds
# for minimum area, so these are read from the DEF.
set patches [dict create]
set channel [open $held_def]
set in_nets 0
set net_name ""
set line 0
while {[gets $channel text] >= 0} {
  incr line
  if {!$in_nets} {
    set in_nets [regexp {^NETS [0-9]+ ;} $text]
    continue
  }
  if {[string match "END NETS*" $text]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $text -> name]} {
    set net_name $name
  }
  if {[string first RECT $text] < 0} {
    continue
  }
  if {![regexp {(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:STYLE\s+\d+\s+)?(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $text -> layer x y dx1 dy1 dx2 dy2]} {
    error "$held_def:$line: patch not understood: [string trim $text]"
  }
  dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
}
close $channel

# held nets special
# The global router then routes only the changed nets and counts the held wires, copied as
# special wires, against the capacity of each gcell, and the detailed router routes around them.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set bounds [dict create]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set box {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [box_union $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
      }
    }
    dict set bounds $net $box
  }
  $net setSpecial
  lappend held $net
}
puts "metal eco: round $round: [llength $held] nets held, $shapes shapes copied for the global route"

# keep-outs from the checks of earlier rounds
set keepouts $work/keepouts.txt
set obstructions {}
if {[file exists $keepouts]} {
  set channel [open $keepouts]
  while {[gets $channel text] >= 0} {
    lassign $text layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  close $channel
}
puts "metal eco: round $round: [llength $obstructions] keep-outs"

# The guides of the new wires stay at or below METAL_ECO_TOP_LAYER, so that the masks above it
# stay as they are, and a changed clock net leaves the clock layers where they lie above it. The
# held gcells may be full; the detailed router decides whether the new wires fit.
set top_layer $::env(METAL_ECO_TOP_LAYER)
set clock_range $clock_layers
if {[[$tech findLayer $top_layer] getRoutingLevel] < [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]} {
  set clock_range M2-$top_layer
}
set_routing_layers -signal M2-$top_layer -clock $clock_range
global_route -allow_congestion -congestion_report_file $work/congestion_$round.rpt -verbose

# held nets near the new wires regular again, from the second round
# The first round routes around special wires, which takes the router seconds, but its checker
# does not apply every rule to them: on the test design the spliced DEF showed corner spacing
# (a new patch 3 nm from a held via), end-of-line and spacing markers. Held nets within 2 um of
# a changed net's guides are therefore regular in later rounds, with their
# FIXED wiring and no guides, which the router leaves alone and checks by every rule. With any
# regular held net the router works every tile that the net crosses: on 22,000 cells, 871 such
# nets, some across the die, took a round to 6 minutes and 6.4 GB against 50 s and 2.4 GB for
# one. A held net is therefore regular only where one of its shapes lies near and its box spans
# 20 um or less (width and height added); a longer one stays special, and a marker against it
# becomes a keep-out. Held nets without wires stay special unless they have two pins or more.
proc near_reaches {box reaches} {
  lassign $box x1 y1 x2 y2
  foreach reach $reaches {
    lassign $reach rx1 ry1 rx2 ry2
    if {$x1 <= $rx2 && $x2 >= $rx1 && $y1 <= $ry2 && $y2 >= $ry1} {
      return 1
    }
  }
  return 0
}

proc box_span {box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x2 - $x1 + $y2 - $y1}]
}

set near 0
set long 0
if {$round > 1} {
  set margin [dbu 2.0]
  set longest [dbu 20.0]
  set reaches {}
  dict for {name -} $changed {
    set box {}
    foreach guide [[$block findNet $name] getGuides] {
      set rect [$guide getBox]
      set box [box_union $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {$box ne {}} {
      lassign $box x1 y1 x2 y2
      lappend reaches [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  foreach net $held {
    if {![dict exists $bounds $net]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
    } elseif {![near_reaches [dict get $bounds $net] $reaches]} {
      continue
    } elseif {[box_span [dict get $bounds $net]] > $longest} {
      incr long
      continue
    } else {
      set close 0
      $paths begin [$net getWire]
      while {!$close && [$paths getNextPath $path]} {
        while {!$close && [$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set close [near_reaches [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $reaches]
        }
      }
      if {!$close} {
        continue
      }
    }
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $net clearGuides
    incr near
  }
}
puts "metal eco: round $round: $near held nets regular near the new wires ($long longer ones not), [expr {[llength $held] - $near}] special"

# The detailed router stops (DRT-0415) on a held net with wires above its top layer, so it gets
# the flow's layers and keeps to the guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $work/drc_$round.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "metal eco: round $round: $violations routing violations left (see $work/drc_$round.rpt)"
}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal eco: round $round: net $name has no wire"
  }
}

# the keep-outs stay out of the DEF, which the splice holds against the start's
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_def $work/routed_$round.def
