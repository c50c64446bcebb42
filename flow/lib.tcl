proc load_design {{stage ""}} {
  global platform build design macro_masters signal_layers clock_layers dont_use_cells
  if {$stage eq ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $build/synth/$design.v
    link_design $design
  } elseif {[file extension $stage] eq ".odb"} {
    read_db $stage
  } else {
    read_db $build/$stage/$design.odb
  }

  source $platform/setRC.tcl
  # clock nets are routed on M5, which has about a third of the resistance that the platform assumes for them
  set_wire_rc -clock -layer M5
  # the platform leaves M8 and M9 without resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  if {$stage ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macros of one master whose instance names match a pattern, in index order
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# setup and hold summary at each corner
proc report_slack_by_corner {} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# signal pins by edge, each edge in order from its south or west end
proc write_pin_order {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      lappend rows [list 0 west $y $x $y $bterm]
    } elseif {[$box yMax] >= [$die yMax]} {
      lappend rows [list 1 north $x $x $y $bterm]
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend rows [list 2 east $y $x $y $bterm]
    } else {
      lappend rows [list 3 south $x $x $y $bterm]
    }
  }
  set out [open $file w]
  puts $out "# edge layer x_um y_um port"
  foreach row [lsort -integer -index 0 [lsort -integer -index 2 $rows]] {
    lassign $row rank edge position x y bterm
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $out [format "%-5s %-3s %8.3f %8.3f %s" $edge $layer [um $x] [um $y] [$bterm getName]]
  }
  close $out
}

# the clock pins of the SRAMs, fakeram*/clk and fakeregfile*/rclk and wclk
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch -glob [[$inst getMaster] getName] {
      fakeram* { set names {clk} }
      fakeregfile* { set names {rclk wclk} }
      default { continue }
    }
    foreach name $names {
      lappend pins [$inst findITerm $name]
    }
  }
  if {[llength $pins] != 16} {
    error "expected 16 SRAM clock pins, found [llength $pins]"
  }
  return $pins
}

# latest rising arrival at a clock pin, per clock and corner, in ps
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {1e12 * [$path arrival]}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# whether a net is driven by a tie cell, as the clock pins of unused spare flops are
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
