#!/usr/bin/env bash
# four-state reset check in Icarus on the RTL (or on a netlist given as $1)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p $out

if [ $# -ge 1 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -o $out/reset_x.vvp -s reset_x_tb \
  sim/fakeram_256x64.v sim/fakeram7_64x256.v sim/fakeregfile_64x64.v sim/ICGx2_ASAP7_75t_L.v sim/TIEHIx1_ASAP7_75t_L.v sim/TIELOx1_ASAP7_75t_L.v \
  "${design[@]}" tests/xcheck/reset_x_tb.sv 2>&1 | tee $out/build.log
vvp -n $out/reset_x.vvp | tee $out/run.log
grep -q "RESET X CHECK PASS" $out/run.log
