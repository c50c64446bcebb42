source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_eco_lib.tcl
set start_def [file join $::env(METAL_ECO_START) $design.def]
set eco_file $::env(METAL_ECO_FILE)
set work $build/route
file mkdir $work

# The scratch sessions read the DEF because the sessions that made held nets special in a
# database read from the .odb crashed.
read_layout $start_def
set block [ord::get_db_block]

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $state]
}
set cells_before [instance_state]

# edits
proc eco_error {line message} {
  error "$::eco_file:$line: $message"
}

proc eco_pin {line inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_error $line "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_error $line "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    eco_error $line "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc eco_net {line name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error $line "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_error $line "net $name is a supply or special net"
  }
  return $net
}

set changed [dict create]
set added [dict create]
set cells_used [dict create]
set open_inputs [dict create]
set counts {net {2} disconnect {3 4} connect {4}}
set channel [open $eco_file]
set line 0
set edits 0
while {[gets $channel text] >= 0} {
  incr line
  regsub {(^|\s)#.*$} $text {} text
  set words [regexp -all -inline {\S+} $text]
  if {[llength $words] == 0} {
    continue
  }
  set command [lindex $words 0]
  if {![dict exists $counts $command]} {
    eco_error $line "unknown command $command (net, disconnect, connect)"
  }
  if {[llength $words] ni [dict get $counts $command]} {
    eco_error $line "$command takes [join [lmap count [dict get $counts $command] {expr {$count - 1}}] " or "] names, found [expr {[llength $words] - 1}]"
  }
  switch $command {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        eco_error $line "net $name exists"
      }
      odb::dbNet_create $block $name
      dict set added $name 1
      dict set changed $name 1
    }
    disconnect {
      lassign $words command inst_name pin_name expected
      set iterm [eco_pin $line $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        eco_error $line "$inst_name/$pin_name is not connected"
      }
      if {$expected ne "" && [$net getName] ne $expected} {
        eco_error $line "$inst_name/$pin_name is on net [$net getName], not $expected"
      }
      eco_net $line [$net getName]
      dict set changed [$net getName] 1
      $iterm disconnect
      if {[$iterm getIoType] eq "INPUT"} {
        dict set open_inputs "$inst_name/$pin_name" $line
      }
      dict set cells_used $inst_name 1
    }
    connect {
      lassign $words command inst_name pin_name net_name
      set iterm [eco_pin $line $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        eco_error $line "$inst_name/$pin_name is on net [[$iterm getNet] getName], disconnect it first"
      }
      set net [eco_net $line $net_name]
      $iterm connect $net
      dict set changed $net_name 1
      dict unset open_inputs "$inst_name/$pin_name"
      dict set cells_used $inst_name 1
    }
  }
  incr edits
}
close $channel
if {$edits == 0} {
  error "$eco_file: no edits"
}
dict for {pin line} $open_inputs {
  eco_error $line "input $pin is left unconnected"
}

# The format has no command that adds, moves or resizes a cell, and this comparison makes
# sure that none of the edits did.
if {[instance_state] ne $cells_before} {
  error "metal eco: the edits changed the cells, which a change of metal and vias cannot do"
}

# one driver on every changed net that has loads
set removed {}
dict for {name -} $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    switch [$iterm getIoType] {
      OUTPUT { incr drivers }
      INOUT { incr drivers; incr loads }
      default { incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { incr drivers }
      INOUT { incr drivers; incr loads }
      default { incr loads }
    }
  }
  if {$drivers > 1} {
    error "metal eco: net $name has $drivers drivers"
  }
  if {$loads > 0 && $drivers == 0} {
    error "metal eco: net $name has $loads loads and no driver"
  }
  if {$drivers + $loads == 0} {
    if {[dict exists $added $name]} {
      error "metal eco: net $name is added but never connected"
    }
    lappend removed $name
  }
}
puts "metal eco: $edits edits, [dict size $changed] nets changed ([dict size $added] added, [llength $removed] left without pins)"

# nets left without pins go
foreach name $removed {
  odb::dbNet_destroy [$block findNet $name]
  dict unset changed $name
}
set out [open $work/changes.txt w]
puts $out "# what the ECO changed: net NAME rerouted|added|removed, cell NAME"
dict for {name -} $changed {
  puts $out "net $name [expr {[dict exists $added $name] ? "added" : "rerouted"}]"
}
foreach name $removed {
  puts $out "net $name removed"
}
dict for {name -} $cells_used {
  puts $out "cell $name"
}
close $out

# changed nets without wires, for the route
dict for {name -} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $work/scratch.def
