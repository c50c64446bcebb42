# Memories stand in two rows facing a channel of 20 um. Neighbours are mirrored so that their
# clock pins meet, which gives four clusters of clock pins along the channel.
place_inst -name store_0 -location {8 10.2} -orientation MY -status FIRM
place_inst -name store_1 -location {41.25 10.2} -status FIRM
place_inst -name bank_0 -location {8 77} -orientation R180 -status FIRM
place_inst -name bank_1 -location {41.25 77} -orientation MX -status FIRM
place_inst -name store_2 -location {76 10.2} -orientation MY -status FIRM
place_inst -name line_0 -location {109.25 15} -status FIRM
place_inst -name store_3 -location {76 77} -orientation R180 -status FIRM
place_inst -name line_4 -location {109.25 77} -orientation MX -status FIRM
place_inst -name line_1 -location {127 15} -orientation MY -status FIRM
place_inst -name line_2 -location {143.72 15} -status FIRM
place_inst -name line_5 -location {127 77} -orientation R180 -status FIRM
place_inst -name line_6 -location {143.72 77} -orientation MX -status FIRM
place_inst -name line_3 -location {162 15} -orientation MY -status FIRM
place_inst -name left -location {178.72 31} -status FIRM
place_inst -name line_7 -location {162 77} -orientation R180 -status FIRM

# a leaf buffer and its flops at each cluster, the root between them
set clusters {41.25 109.25 143.72 178.72}
for {set index 0} {$index < 15} {incr index} {
  set x [expr {[lindex $clusters [expr {$index / 4}]] - 3 + 2 * ($index % 4)}]
  place_inst -name flop_$index -location [list $x 62.91] -status PLACED
}
for {set index 0} {$index < 4} {incr index} {
  place_inst -name leaf_$index -location [list [lindex $clusters $index] 66.96] -status PLACED
}
place_inst -name ring_flop -location {200 66.96} -status PLACED
place_inst -name root -location {118 70.74} -status PLACED
for {set index 1} {$index <= 3} {incr index} {
  place_inst -name delay_$index -location [list [expr {180 + $index}] 70.74] -status PLACED
}

# ports on the north edge, the clocks above their roots
set top [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]
place_pin -pin_name clk -layer M5 -location [list 118 $top] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list 200 $top] -pin_size {0.024 0.5} -force_to_die_boundary
set x 4
foreach port {rst_n ring_rst_n scan_en} {
  place_pin -pin_name $port -layer M5 -location [list $x $top] -pin_size {0.024 0.5} -force_to_die_boundary
  incr x 2
}
for {set index 0} {$index < 16} {incr index} {
  place_pin -pin_name scan_in\[$index\] -layer M5 -location [list [expr {20 + 4 * $index}] $top] -pin_size {0.024 0.5} -force_to_die_boundary
  place_pin -pin_name scan_out\[$index\] -layer M5 -location [list [expr {22 + 4 * $index}] $top] -pin_size {0.024 0.5} -force_to_die_boundary
}
