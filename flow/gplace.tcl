source [file join [file dirname [info script]] setup.tcl]
load_design pdn

# constraints, with every query that matches nothing caught
tee -variable sdc_log [list read_sdc $root/constraints/$design.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]

# global placement, timing- and routability-driven
# The placed worst path ran through about 120 ps of wire from the MAC accumulators to the
# result store; net weights from the timer pull such paths together. scan_en (one net to every
# flop) is kept out of the placer's trial repairs, which would buffer it at each iteration;
# the repair after placement buffers it once.
# CI checks the floorplan, the constraints and the scan chains on this stage, not its timing,
# and places without the timer (GPLACE_TIMING_DRIVEN=0), which saves about 25 minutes.
set_dont_touch [get_nets scan_en]
if {$::env(GPLACE_TIMING_DRIVEN)} {
  global_placement -density 0.60 -timing_driven -routability_driven
} else {
  global_placement -density 0.60
}
unset_dont_touch [get_nets scan_en]

# scan chains
source $flow_dir/scan.tcl

# legal rows, so that the supply and tap checks see every cell on a rail
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set stage gplace
source $flow_dir/place_checks.tcl
