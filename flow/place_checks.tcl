set block [ord::get_db_block]
write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

# timing at the slow corner, ideal clocks
set report $build/$stage/timing.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -corner ss -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts [format "setup wns %.1f ps, tns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# logic depth of the worst paths
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 10 -sort_by_slack] {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  set start [lindex $pins end]
  if {[get_full_name $start] in {clk ring_clk}} {
    set start [lindex $pins end-1]
  }
  puts [format "path %7.1f ps  depth %2d  %s -> %s" [expr {1e12 * [$path_end slack]}] [expr {[llength $cells] - 2}] \
    [get_full_name $start] [get_full_name [lindex $pins 0]]]
}

# cells by kind and threshold flavor
set kinds [dict create]
set flavors [dict create]
set core_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr kinds macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -glob $name {
    SDFH* { set kind scan_flop }
    ICG* { set kind clock_gate }
    TAPCELL* { set kind tap }
    BUF* - INV* - HB* { set kind buffer_inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr kinds $kind
  set cell_area [expr {$cell_area + $area}]
  if {$kind ne "tap"} {
    incr core_cells
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
    dict incr flavors $flavor
  }
}
dict for {kind count} $kinds {
  puts [format "cells %-16s %6d" $kind $count]
}
dict for {flavor count} $flavors {
  puts [format "flavor %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $core_cells}]]
}
set core_box [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
puts [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# picture without the supply nets
save_image -width 800 -display_option {Nets/Power false} $build/$stage/$design.png

# gate
set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched sdc queries match nothing"
}
# Unused spare flops have their clock pin on a tie net, so they are the only unclocked
# registers allowed. check_setup lists the pins under each warning.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set listing ""
set spare_clocks 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing unconstrained
    lappend failures "check_setup: $line"
  } elseif {[regexp {unclocked register} $line]} {
    set listing unclocked
  } elseif {[regexp {^Warning|^Error|^\[} $line]} {
    set listing ""
    if {[regexp {not clocked|no clock} $line]} {
      lappend failures "check_setup: $line"
    }
  } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_*/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend failures "check_setup: unclocked register pin $pin"
    }
  }
}
puts "check_setup: $spare_clocks unclocked spare flops"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend failures "macro [$inst getName] is off the core or not in N or FN"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "$stage gate failed: [llength $failures] problems"
}
puts "$stage gate passed"
