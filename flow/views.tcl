source [file join [file dirname [info script]] setup.tcl]
load_design final
set corner [lindex $corners 0]

# The views are timed without the port drivers of the constraints, because the parent block
# adds its own. With them, every arc would carry the driving cell once more.
set ::clock_tree_built 1
set ::timing_view 1
set ::SIGNOFF_MODE func
read_sdc $root/constraints/$design.sdc

set views $build/views
if {$corner eq "tt"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  # written afresh, so that the ports are the RTL's buses (flow/ports.tcl)
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
  write_pin_order $views/$design.pins
} else {
  read_spef $views/$design.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
