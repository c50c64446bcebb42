source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/ports.tcl
load_design [expr {$::env(ROUTE_ECO) ? "swap" : "route"}]

# fill
# The filler cells carry their flavor's implant, and the placer fills each gap with the
# flavor of its neighbors (DPL-0050 with L fillers alone), so all three flavors are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final views
# The netlist is written before the bus ports are renamed: in the session that renames them,
# the ports keep their split names while their nets take the bus-bit ones, and the written
# netlist left every port unconnected (the scan shift check saw only z). Sessions that read
# the renamed database write buses (flow/views.tcl).
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final/$design.v
rename_bus_ports
write_db $build/final/$design.odb
write_def $build/final/$design.def
save_image -width 800 -display_option {Nets/Power false} $build/final/$design.png
