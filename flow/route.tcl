source [file join [file dirname [info script]] setup.tcl]
load_design cts
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc

# global route
# clock nets keep to M5 and M6 from the layer setting, signals stay on M2 to M7
# lighter reductions above M4, where the only horizontal layer over the macros is M6
set_global_routing_layer_adjustment M2-M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_by_corner

# antennas
# the ASAP7 technology file has no antenna rules, so this is expected to find nothing
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}

# hold repair on global-route parasitics, then a fresh global route
# Repair inside global_route -start_incremental stopped with GRT-0229 (an edge usage of 65535)
# on this design, so the repaired placement is routed again from the start. Setup repair
# waits for the routed database, where it runs as an ECO.
# the platform bars every xp cell, which leaves hold repair without its delay cells
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_connect
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt -verbose
global_connect
estimate_parasitics -global_routing
report_slack_by_corner
write_db $build/route/global.odb

# Detailed routing starts only with timing nearly met, since it is the longest step and
# rarely recovers a missed path.
set setup_floor [expr {-1e-12 * $::env(ROUTE_SETUP_FLOOR_PS)}]
set hold_floor [expr {-1e-12 * $::env(ROUTE_HOLD_FLOOR_PS)}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "global route: setup %.1f ps, hold %.1f ps, below the floor for detailed routing" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
}

# detailed route
# the router is the only job running at this point, so it takes twelve threads, pinned
set_thread_count 12
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
write_db $build/route/$design.odb
