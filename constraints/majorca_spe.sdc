set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "majorca_spe.sdc: unknown mode '$mode', expected func, shift or flow"
}

# clocks
if {$mode ne "shift"} {
  set clk_period 1000
  set ring_period 5000
} else {
  set clk_period 10000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en selects the mode: 0 holds every scan flop on D and every clock gate on its enable,
# 1 shifts the chains and opens the gates
# The layout flow times the functional clocks with scan_en left free (mode flow), so that the
# shift paths get hold repair and scan_en gets its buffer tree. Sign-off holds it at 0 in func
# and, in shift, at 1 on the scan flops alone.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# shift: the scan flops' enables
# The netlist from synthesis has no chains yet, so its scan inputs drive nothing and the
# query below may match nothing there. Once they drive logic, a scan flop must be found.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH* && name !~ spare_*" *]
  set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
  if {![llength $scan_flops] && [llength $scan_loads]} {
    error "majorca_spe.sdc: the scan inputs drive logic, but no scan flop is found to hold in shift"
  }
}
if {$mode eq "shift" && [llength $scan_flops]} {
  # Shift holds 1 on the SE pins of the scan flops and leaves scan_en and the clock gates' SE
  # pins free, because OpenSTA passes no clock edge through an ICG whose SE is held at 1 and
  # would leave every register behind a gate untimed. Spare flops keep SE on their tie.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port drivers and loads
# The hand-off timing views are written without drivers, because the parent adds its own
# and a driver here would be counted twice in every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set west_coef_in [get_ports -filter "direction == input" coef_*]
set west_coef_out [get_ports -filter "direction == output" coef_*]
set west_pred_in [get_ports -filter "direction == input" pred_*]
set west_pred_out [get_ports -filter "direction == output" pred_*]
set north_in [get_ports -filter "direction == input" nbr_*]
set north_out [get_ports -filter "direction == output" nbr_*]
set east_in [get_ports -filter "direction == input" sign_*]
set east_out [get_ports -filter "direction == output" sign_*]
set ring_in [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_out [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_core_in [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set scan_core_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set scan_ring_in [get_ports {scan_in[15]}]
set scan_ring_out [get_ports {scan_out[15]}]

if {$mode ne "shift"} {
  # west: coefficients
  set_input_delay {*}$core_outside -max 450 $west_coef_in
  set_input_delay {*}$core_outside -min 0 $west_coef_in
  set_output_delay {*}$core_outside -max 450 $west_coef_out
  set_output_delay {*}$core_outside -min 0 $west_coef_out

  # west: prediction boundary
  set_input_delay {*}$core_outside -max 550 $west_pred_in
  set_input_delay {*}$core_outside -min 0 $west_pred_in
  set_output_delay {*}$core_outside -max 550 $west_pred_out
  set_output_delay {*}$core_outside -min 0 $west_pred_out

  # north: neighbor writes
  set_input_delay {*}$core_outside -max 500 $north_in
  set_input_delay {*}$core_outside -min 0 $north_in
  set_output_delay {*}$core_outside -max 500 $north_out
  set_output_delay {*}$core_outside -min 0 $north_out

  # east: sign words
  set_input_delay {*}$core_outside -max 400 $east_in
  set_input_delay {*}$core_outside -min 0 $east_in
  set_output_delay {*}$core_outside -max 400 $east_out
  set_output_delay {*}$core_outside -min 0 $east_out

  # south: register ring
  set_input_delay {*}$ring_outside -max 2000 $ring_in
  set_input_delay {*}$ring_outside -min 0 $ring_in
  set_output_delay {*}$ring_outside -max 2000 $ring_out
  set_output_delay {*}$ring_outside -min 0 $ring_out
} else {
  # every port at 30% of its clock period
  set core_ports_in [concat $west_coef_in $west_pred_in $north_in $east_in]
  set core_ports_out [concat $west_coef_out $west_pred_out $north_out $east_out]
  set_input_delay {*}$core_outside -max [expr {0.3 * $clk_period}] $core_ports_in
  set_input_delay {*}$core_outside -min 0 $core_ports_in
  set_output_delay {*}$core_outside -max [expr {0.3 * $clk_period}] $core_ports_out
  set_output_delay {*}$core_outside -min 0 $core_ports_out
  set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] $ring_in
  set_input_delay {*}$ring_outside -min 0 $ring_in
  set_output_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] $ring_out
  set_output_delay {*}$ring_outside -min 0 $ring_out
}

# south: scan, chain 15 on ring_clk
set_input_delay {*}$core_outside -max [expr {0.3 * $clk_period}] $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {0.3 * $clk_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] $scan_ring_in
set_input_delay {*}$ring_outside -min 0 $scan_ring_in
set_output_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] $scan_ring_out
set_output_delay {*}$ring_outside -min 0 $scan_ring_out

# The layout flow gives scan_en five core periods and no hold check, since it changes only
# between shift and capture at test speed. Timed at 1 GHz its buffer tree to 19,000 scan flops
# set the worst slack, and its zero minimum delay would have drawn hold buffers into that tree.
if {$mode eq "flow"} {
  set_max_delay [expr {5 * $clk_period}] -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# crossings between clk and ring_clk
# The two clocks are asynchronous, so each crossing is bounded to one core period from the
# launching register to the capturing one, clock latency left out, and has no hold check.
set crossing_bound $clk_period

# Every path between the clocks ends either on the first stage of a two-register synchronizer
# (spe_sync), or on a register of the handshake data (address, write data, read data, status)
# that the sending side holds stable while its request or acknowledge is high and that the
# receiving side samples only after it has synchronized that request or acknowledge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their own reset
# synchronizer (spe_reset_sync). Each gets an arrival from its own clock so that the path is
# searched, is bounded to one period of that clock like a crossing, and has no hold check.
set_input_delay {*}$core_outside -max [expr {0.3 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
