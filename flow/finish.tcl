source [file join [file dirname [info script]] setup.tcl]
load_design [expr {$::env(ROUTE_ECO) ? "eco" : "route"}]

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# final views
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final/$design.v
save_image -width 800 -display_option {Nets/Power false} $build/final/$design.png
