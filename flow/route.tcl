source [file join [file dirname [info script]] setup.tcl]
load_design groute
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc
estimate_parasitics -global_routing
report_slack_by_corner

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
# The router's last iteration is a setting (ROUTE_END_ITER): a pass that must end in a
# database stops there, and the violations left stand in the sign-off run's routing and drc.
detailed_route -output_drc $build/route/drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
write_db $build/route/$design.odb
