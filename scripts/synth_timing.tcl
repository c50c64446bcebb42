# Post-synthesis timing at SS, without wires: logic depth of the RTL before any placement.
# Usage: FLOW_BUILD=<build folder> FLOW_CORNERS=ss openroad -exit scripts/synth_timing.tcl
# Prints the worst endpoints with their unit, and the count of endpoints under each slack step.
source [file join [file dirname [info script]] .. flow setup.tcl]
load_design
read_sdc $root/constraints/$design.sdc
set report $build/synth/timing.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
