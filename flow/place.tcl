source [file join [file dirname [info script]] setup.tcl]
load_design spares

# constraints, with every query that matches nothing caught
tee -variable sdc_log [list read_sdc $root/constraints/$design.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]

# electrical and setup repair
# Repair works on the worst fifth of the failing endpoints, which sets the worst slack for the
# tree. The rest waits for the repair after the tree, where the clock arrivals are known.
# The critical Vt-swap pass is skipped in every setup repair, because on this netlist it ran
# over 15 minutes without finishing its first endpoint. Vt swaps stay among the path moves.
# Wires over 100 um get repeaters. A single repeater drove 230 um from the MAC accumulators
# to the result store, which read 215 ps on global-route parasitics.
# Every data port gets a buffer of its own, so that the integrator sees one pin load and one
# driver at each port: the second routed pass left 18 ports wired straight into logic.
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length 100
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 20 -skip_crit_vt_swap
detailed_placement
# Legalization moved the repaired paths' cells and cost about 10 ps; a second pass on the
# legal placement mends that with fewer moves, and a second legalization settles them.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 20 -skip_crit_vt_swap
detailed_placement
check_placement -verbose

# repair buffers join the supplies
global_connect
estimate_parasitics -placement

set stage place
source $flow_dir/place_checks.tcl
