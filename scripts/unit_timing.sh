#!/bin/bash
# Post-synthesis timing of one unit at SS, without wires: the logic depth of its
# register-to-register paths, for judging RTL changes before a full placement.
# Usage: scripts/unit_timing.sh UNIT [BUILD_DIR]
# Synthesizes UNIT as top with flow/synth.tcl, times it with a 1,000 ps clock on clk,
# and writes BUILD_DIR/timing.rpt: worst endpoints and the ten worst paths.
# Exits 1 when synthesis or timing fails to run.
set -euo pipefail
unit=$1
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/unit/$unit}
mkdir -p "$out/synth"
cd "$root"
export DESIGN_TOP=$unit
export DESIGN_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
export SYNTH_VT="${SYNTH_VT:-LVT RVT SLVT}" SYNTH_PERIOD_PS=1000
export SYNTH_ABC_SCRIPT=${SYNTH_ABC_SCRIPT:-$FLOW_HOME/scripts/abc_speed.script} SYNTH_EXTRA=${SYNTH_EXTRA:-}
export SYNTH_BOOTH=${SYNTH_BOOTH:-0} SYNTH_LCU=${SYNTH_LCU-sklansky}
SYNTH_DIR=$out/synth yosys -q -l "$out/synth/synth.log" -c flow/synth.tcl > /dev/null
cat > "$out/timing.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/asap7
read_lef \$platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef \$platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_lef \$platform/lef/\$macro.lef
}
source \$platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob \$platform/lib/NLDM/asap7sc7p5t_\${group}_\${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_liberty \$platform/lib/NLDM/\$macro.lib
}
read_verilog $out/synth/$unit.v
link_design $unit
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set regs [all_registers]
report_checks -path_delay max -from \$regs -to \$regs -group_path_count 200 -endpoint_path_count 1 -format end > $out/timing.rpt
report_checks -path_delay max -from \$regs -to \$regs -group_path_count 10 -fields {fanout} -digits 0 >> $out/timing.rpt
puts "worst register-to-register slack: [format %.0f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
TCL
openroad -no_init -no_splash -exit -threads 2 "$out/timing.tcl" > "$out/timing.log" 2>&1 || { tail "$out/timing.log"; exit 1; }
grep "worst register" "$out/timing.log" || { echo "no timing result"; exit 1; }
grep -c VIOLATED "$out/timing.rpt" | sed 's/^/failing endpoints listed (of the worst 200): /' || true
