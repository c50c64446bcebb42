# the clock-tree placement, with an unused spare flop and its tie west of the memories, and a
# spare flop that an ECO has put on leaf 2 beside that leaf's flops
source [file join [file dirname [info script]] clock_tree_place.tcl]
place_inst -name spare_00_00_0_tie -location {3 62.91} -status PLACED
place_inst -name spare_00_00_0_flop_0 -location {3.5 62.91} -status PLACED
place_inst -name spare_01_00_0_flop_0 -location {148.72 62.91} -status PLACED
