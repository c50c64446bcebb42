set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# targets from the floorplan document
set aspect_target 1.6
set utilization_limit 60.0
set halo 2.0
set channel_target 45.0
set channel_density_limit 55.0
set top_signal_layer 7

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $aspect_target) < 0.016}] [format "%.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# utilization: cells with taps and macros over the core, no fill or decap
# The limit holds with the spare cells, and the figure without them is shown beside it.
set cell_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_um2}]
result utilization [expr {$utilization <= $utilization_limit}] [format "%.1f%% with spares, %.1f%% without (limit %.0f%%)" \
  $utilization [expr {100.0 * ($cell_area - $spare_area) / $core_um2}] $utilization_limit]

# macros: count, orientation, and the side their pins face
set store {}
set banks {}
set lines {}
foreach inst $macros {
  set name [$inst getName]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "fakeram7_64x256 *tmpl_store*" { lappend store $name }
    "fakeram7_64x256 *coef_bank*" { lappend banks $name }
    "fakeram_256x64 *" { lappend lines $name }
  }
}
set store [lsort -dictionary $store]
set banks [lsort -dictionary $banks]
set lines [lsort -dictionary $lines]
result macro_count [expr {[llength $macros] == 15 && [llength $store] == 4 && [llength $banks] == 2 && [llength $lines] == 8}] \
  "[llength $macros] macros: [llength $store] store, [llength $banks] banks, [llength $lines] line buffers"

proc pin_face {inst} {
  if {[$inst getOrient] eq "MY"} {
    return east
  }
  return west
}

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name $store {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set expected [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "east" : "west"}]
  if {[pin_face $inst] ne $expected} {
    lappend wrong "$name faces [pin_face $inst]"
  }
}
foreach name $banks {
  set inst [$block findInst $name]
  if {[pin_face $inst] ne "east"} {
    lappend wrong "$name faces [pin_face $inst]"
  }
}
set line_order {}
foreach name $lines {
  lappend line_order [list [[[$block findInst $name] getBBox] xMin] $name]
}
set position 0
foreach entry [lsort -integer -index 0 $line_order] {
  set name [lindex $entry 1]
  set expected [expr {$position % 2 == 0 ? "east" : "west"}]
  if {[pin_face [$block findInst $name]] ne $expected} {
    lappend wrong "$name faces [pin_face [$block findInst $name]]"
  }
  incr position
}
result macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "N or FN, pins towards their logic"}]

# halos: no row within 2 um of a macro, and a soft blockage in front of every pin face
set crowded {}
set unguarded {}
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      lappend crowded [$inst getName]
      break
    }
  }
  set face [expr {[pin_face $inst] eq "east" ? [$box xMax] : [$box xMin]}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blockage isSoft] && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]
        && abs(($face < [$blocked xMin] ? [$blocked xMin] - $face : $face - [$blocked xMax]) - $halo * $dbu) < $dbu / 10} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [$inst getName]
  }
}
result halo [expr {[llength $crowded] == 0}] [expr {[llength $crowded] ? "rows inside the halo of [join $crowded {, }]" : "2 um clear of rows at all 15 macros"}]
result pin_keepout [expr {[llength $unguarded] == 0}] [expr {[llength $unguarded] ? "no soft blockage at [join $unguarded {, }]" : "soft blockage at every pin face"}]

# pins by edge
set edges {coef_* west pred_* west nbr_* north sign_* east ring_* south scan_* south clk south rst_n south}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[$bterm getSigType] ni {POWER GROUND} && $edge ne $expected} {
    lappend misplaced "$name on $edge"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "west coef/pred, north nbr, east sign, south ring/scan/clocks/resets"}]

# template channel: the strip between the store pin faces, inside the halos, over the cluster height
set west_faces {}
set east_faces {}
set bottom {}
set top {}
foreach name $store {
  set box [[$block findInst $name] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
    lappend west_faces [$box xMax]
  } else {
    lappend east_faces [$box xMin]
  }
  lappend bottom [$box yMin]
  lappend top [$box yMax]
}
if {[llength $west_faces] == 0 || [llength $east_faces] == 0} {
  result channel_width 0 "no template store on one side of the die's centre"
  result channel_density 0 "no channel"
} else {
  set channel_x1 [expr {[tcl::mathfunc::max {*}$west_faces] + $halo * $dbu}]
  set channel_x2 [expr {[tcl::mathfunc::min {*}$east_faces] - $halo * $dbu}]
  set channel_y1 [tcl::mathfunc::min {*}$bottom]
  set channel_y2 [tcl::mathfunc::max {*}$top]
  set channel_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $channel_x1 && $x < $channel_x2 && $y > $channel_y1 && $y < $channel_y2} {
      set channel_cells [expr {$channel_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set channel_area [expr {[um [expr {$channel_x2 - $channel_x1}]] * [um [expr {$channel_y2 - $channel_y1}]]}]
  set channel_width [um [expr {[tcl::mathfunc::min {*}$east_faces] - [tcl::mathfunc::max {*}$west_faces]}]]
  result channel_width [expr {abs($channel_width - $channel_target) <= 5.0}] [format "%.1f um between the store pin faces (plan %.0f um)" $channel_width $channel_target]
  set channel_density [expr {$channel_area > 0 ? 100.0 * $channel_cells / $channel_area : 100.0}]
  result channel_density [expr {$channel_area > 0 && $channel_density <= $channel_density_limit}] \
    [format "%.1f%% of %.0f um2 inside the halos (limit %.0f%%)" $channel_density $channel_area $channel_density_limit]
}

# routing layers: the flow settings, and any signal wire or pin already drawn
set setup [read [open $root/flow/setup.tcl]]
regexp -line {^set signal_layers (\S+)} $setup -> signal_layers
regexp -line {^set clock_layers (\S+)} $setup -> clock_layers
set high {}
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^M\d+-M(\d+)$} $range -> top_layer] || $top_layer > $top_signal_layer} {
    lappend high "flow range $range"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 0} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
      lappend high "net [$net getName]"
      break
    }
  }
}
result routing_layers [expr {[llength $high] == 0}] [expr {[llength $high] ? [join [lrange $high 0 9] ", "] : "signals $signal_layers, clocks $clock_layers"}]

# scan: every flop a scan flop, on exactly one of 16 chains from scan_in[i] to scan_out[i]
# Spare flops (spare_ prefix) stay off the chains until an ECO takes them into use.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[next_loads $out]
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc source_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [source_inst [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}

set flops 0
set spare_flops 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDFH* $name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $name]} {
    incr flops
  }
}
set broken {}
set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm [format {scan_in\[%d\]} $chain]] getNet]
  set expected_clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set length 0
  set last ""
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    set last [lindex $loads 0]
    incr length
    if {[string match spare_* [$last getName]]} {
      lappend broken "chain $chain takes spare flop [$last getName]"
    }
    if {[clock_root [$last findITerm CLK]] ne $expected_clock} {
      lappend broken "chain $chain: [$last getName] not on $expected_clock"
    }
    set net [[$last findITerm QN] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
  }
  set out_net [[$block findBTerm [format {scan_out\[%d\]} $chain]] getNet]
  if {$last eq "" || [source_inst $out_net] ne $last} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[regexp {(^|\.)meta(_n)?(\\?\[[0-9]+\\?\])?(\$|$)} [$last getName]]} {
    lappend broken "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend broken "chains 0 to 14 differ by more than one flop"
}
if {$seen != $flops || $plain} {
  lappend broken "$seen of $flops scan flops on chains, $plain plain flops"
}
result scan_chains [expr {[llength $broken] == 0}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 5] ", "] : "16 chains of $lengths flops, $spare_flops spare flops off the chains"}]

# spare cells and revision ties
source $root/scripts/check_spares.tcl

if {$failures} {
  error "floorplan check: $failures failures"
}
puts "floorplan check passed"
