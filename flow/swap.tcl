source [file join [file dirname [info script]] setup.tcl]
load_design eco
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc

# parasitics of the routed wires, as the ECO stage extracted them from its last round
# Extraction in this session would reorder the wires and drop the router's patches, and the
# GDS streamed from such a database broke the V1 enclosure and corner spacing rules.
set spef [lindex [lsort -dictionary [glob $build/eco/patched_*.spef]] end]
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts "swap: parasitics from $spef"
report_slack_by_corner

# threshold swaps on the last setup misses
# Each reroute of the ECO stage moves setup by a few picoseconds either way, so the last misses
# are mended without routing: the slowest cell of the worst path at SS takes the next faster
# flavor of the same cell (RVT to LVT, LVT to SLVT). The flavors share their footprint and pin
# shapes, so every wire stays as routed and only the implant layers change.
set setup_target_ps 5.0
set swap_limit 200
set faster {R L L SL}
set swaps {}
set ss_scene [sta::find_scene ss]
proc latest {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
while {[llength $swaps] < $swap_limit} {
  set worst [expr {1e12 * [sta::worst_slack_scene $ss_scene max]}]
  if {$worst >= $setup_target_ps} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] 0]
  set slowest ""
  set slowest_delay 0.0
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$pin instance]
    if {$previous ne "" && $inst ne "NULL" && [$pin is_driver]} {
      set delay [expr {[latest $pin] - [latest $previous]}]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {![$db_inst isDoNotTouch] && [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]
          && [[ord::get_db] findMaster $stem[dict get $faster $flavor]] ne "NULL" && $delay > $slowest_delay} {
        set slowest $db_inst
        set slowest_cell $inst
        set slowest_delay $delay
      }
    }
    set previous $pin
  }
  if {$slowest eq ""} {
    puts [format "swap: worst path at %.1f ps has no cell left to swap" $worst]
    break
  }
  regexp {^(.*_ASAP7_75t_)(R|L)$} [[$slowest getMaster] getName] -> stem flavor
  set target $stem[dict get $faster $flavor]
  replace_cell $slowest_cell $target
  lappend swaps [list [$slowest getName] $stem$flavor $target $worst]
  puts [format "swap: %.1f ps, %s %s -> %s" $worst [$slowest getName] $stem$flavor $target]
}
puts "swap: [llength $swaps] cells to a faster flavor"
report_slack_by_corner

source $flow_dir/skew_swap.tcl
report_slack_by_corner

# a swap speeds the paths through the cell at every corner, so hold must still be met
set failures {}
foreach corner $corners {
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  if {$hold < 0.0} {
    lappend failures [format "hold at %s %.1f ps after the swaps" $corner $hold]
  }
}
if {[llength $swaps] >= $swap_limit} {
  lappend failures "swap limit of $swap_limit reached"
}
if {[llength $failures]} {
  error "swap: [join $failures {, }]"
}

set listing [open $build/swap/swaps.txt w]
puts $listing "# instance from to worst_ps_before"
foreach entry $swaps {
  puts $listing [join $entry " "]
}
puts $listing "# clock skew: instance from to clock corner skew_ps_before"
foreach entry $skew_swaps {
  puts $listing [join $entry " "]
}
close $listing
write_db $build/swap/$design.odb
