set block [ord::get_db_block]
set core_chain_count 15
set ring_chain 15

proc flop_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# up the west half of a group and down the east half, so a chain starts and ends at its south end
proc loop_order {positions} {
  set by_x [lsort -integer -index 0 $positions]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

proc sync_first_stage {inst} {
  return [regexp {(^|\.)meta(_n)?(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# scan flops by clock
# Spare flops (spare_ prefix) stay off the chains and off the clock tree.
set clock_flops [dict create clk {} ring_clk {}]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict lappend clock_flops $clock [flop_position $inst]
    }
  }
}
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flop_total
  }
}
set clocked [expr {[llength [dict get $clock_flops clk]] + [llength [dict get $clock_flops ring_clk]]}]
if {$clocked != $flop_total} {
  error "scan: $flop_total scan flops but $clocked reached by exactly one of clk and ring_clk"
}

# chains 0 to 14 in vertical stripes of equal count, west to east
set chains {}
set core_flops [lsort -integer -index 0 [dict get $clock_flops clk]]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $core_count / $core_chain_count}]
  set last [expr {($chain + 1) * $core_count / $core_chain_count - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order [dict get $clock_flops ring_clk]]

# A chain must not end on a synchronizer's first stage, because scan_out would then carry a
# metastable value to the port. Such a flop trades places with the nearest plain flop before it.
set ordered {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  set swap $last
  while {$swap >= 0 && [sync_first_stage [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$swap != $last} {
    set end [lindex $flops $last]
    lset flops $last [lindex $flops $swap]
    lset flops $swap $end
  }
  lappend ordered $flops
}

# stitch
# SI leaves the D net it was tied to in the floorplan and takes the previous flop's QN
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
set chain_file [open $build/gplace/scan_chains.txt w]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set flops [lindex $ordered $chain]
  set scan_in [$block findBTerm [format {scan_in\[%d\]} $chain]]
  set scan_out [$block findBTerm [format {scan_out\[%d\]} $chain]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst scan_chain${chain}_$position]
    incr position
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    lappend tie_nets $old
    $scan_out disconnect
  }
  $scan_out connect $net

  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set length [llength $flops]
  puts $chain_file "chain $chain $clock $length [expr {$length % 2 ? "inverting" : "noninverting"}]"
  foreach inst $flops {
    puts $chain_file [$inst getName]
  }
  puts [format "scan chain %2d  %-8s %5d flops  %s" $chain $clock $length [expr {$length % 2 ? "inverting" : "noninverting"}]]
}
close $chain_file

# the net that held scan_out low keeps its other loads under a name of its own
# It carries the port's name, and a netlist written with both would drive scan_out twice.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] == 0} {
    $net rename scan_out_tie_low
  }
}
