source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
load_design $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/$design.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# the thin paths of release 1.0, and the worst of this database
set setup_from [get_pins {u_mac.acc[13][0]*/CLK}]
set setup_to [get_pins {u_mac.r_store[33][7]*/D}]
if {[llength $setup_from] != 1 || [llength $setup_to] != 1} {
  error "report_paths: the setup path's registers are not in $::env(CHECK_DB)"
}
report_checks -path_delay max -corner ss -from $setup_from -to $setup_to -fields {cap slew} -digits 1
report_checks -path_delay max -corner ss -group_path_count 1 -digits 1
report_checks -path_delay min -corner ff -from [get_ports {coef_data[97]}] -digits 1
report_checks -path_delay min -corner ff -group_path_count 1 -digits 1
