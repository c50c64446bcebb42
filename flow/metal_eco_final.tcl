source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_eco_lib.tcl
set final $build/final
file mkdir $final

read_layout $build/patched.def

# The start's bus ports already carry their bus-bit names, so this netlist has the RTL's buses.
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$design.v
write_db $final/$design.odb
write_def $final/$design.def
