#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_BUILD=${FLOW_BUILD:-build/flow}
cases=tests/cases
work=build/selftest
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# tools and platform
for tool in openroad yosys iverilog vvp python3 tclsh git timeout sed cmp; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    failed=$((failed + 1))
  fi
done
if [ ! -d "${FLOW_HOME:-}/platforms/asap7/lef" ]; then
  echo "missing platform: no asap7 under FLOW_HOME '${FLOW_HOME:-}'"
  failed=$((failed + 1))
fi
if [ "$failed" -ne 0 ]; then
  echo "selftest: $passed passed, $failed failed"
  exit 1
fi

openroad=(openroad -no_init -no_splash -threads 2 -exit)

# A case passes only when the command ends as expected (pass or fail) and its output has a
# line for every pattern, so a check that stops for another reason never counts.
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$work/$name.log
  timeout 600 "$@" >"$log" 2>&1
  local status=$?
  local outcome=fail
  [ "$status" -eq 0 ] && outcome=pass
  local missing=()
  local pattern
  for pattern in "${patterns[@]}"; do
    grep -Eq -- "$pattern" "$log" || missing+=("$pattern")
  done
  if [ "$outcome" = "$expect" ] && [ ${#missing[@]} -eq 0 ]; then
    passed=$((passed + 1))
    printf 'ok     %-22s %-5s %s\n' "$name" "$expect" "$(grep -Em1 -- "${patterns[0]}" "$log")"
  else
    failed=$((failed + 1))
    printf 'WRONG  %-22s expected %s, got %s (exit %d)\n' "$name" "$expect" "$outcome" "$status"
    for pattern in "${missing[@]}"; do
      printf '       no line matches /%s/\n' "$pattern"
    done
    grep -v '^\[WARNING' "$log" | tail -n 12 | sed 's/^/       /'
  fi
}

# test databases from the netlists in tests/cases
build_db() {
  local name=$1
  local netlist=$2
  local die=$3
  local placement=${4:-}
  if env CASE_NETLIST="$netlist" CASE_DIE="$die" CASE_DB="$work/$name.odb" CASE_PLACEMENT="$placement" \
      timeout 600 "${openroad[@]}" $cases/build_case.tcl >"$work/$name.build.log" 2>&1 && [ -s "$work/$name.odb" ]; then
    return 0
  fi
  failed=$((failed + 1))
  echo "WRONG  $name: database not built"
  grep -v '^\[WARNING' "$work/$name.build.log" | tail -n 12 | sed 's/^/       /'
}

# a bad input made by sed must differ from its source
derive() {
  local source=$1
  local target=$2
  local expression=$3
  mkdir -p "$(dirname "$target")"
  if ! sed "$expression" "$source" >"$target" || cmp -s "$source" "$target"; then
    failed=$((failed + 1))
    echo "WRONG  $target: '$expression' did not apply to $source"
  fi
}

# cell shares
build_db shares_good $cases/cell_shares.v "12 8"
build_db shares_slvt $cases/cell_shares_slvt.v "12 8"
build_db shares_hold $cases/cell_shares_hold.v "12 8"
# the same delay cells under the names that flow/hold.tcl gives them
derive $cases/cell_shares_hold.v $work/cell_shares_mend.v 's/ hold\([0-9]\) (/ hold_mend_\1 (/'
build_db shares_mend $work/cell_shares_mend.v "12 8"
for name in good slvt hold mend; do
  case $name in
    good) expect=(pass "cell shares: within the limits") ;;
    slvt) expect=(fail "FAIL SLVT share" "SLVT .* 44\.4% of instances" "cell shares: 1 limits missed") ;;
    hold|mend) expect=(fail "FAIL hold-buffer area" "hold buffers +3 " "cell shares: 1 limits missed") ;;
  esac
  run_case cell_shares_$name "${expect[@]}" -- \
    env CHECK_DB=$work/shares_$name.odb CHECK_SCRIPT=scripts/cell_shares.tcl "${openroad[@]}" $cases/two_threads.tcl
done

# clock table
# The good tree is the same netlist with flop_14 moved back onto its leaf, off the delay chain.
derive $cases/clock_tree.v $work/clock_tree_good.v 's/\.CLK(clock_late)/.CLK(clock_leaf[3])/'
build_db clock_good $work/clock_tree_good.v "215.2 134.5" $cases/clock_tree_place.tcl
build_db clock_skew $cases/clock_tree.v "215.2 134.5" $cases/clock_tree_place.tcl
for name in good:func good:shift skew:func skew:shift; do
  tree=${name%:*}
  mode=${name#*:}
  if [ "$tree" = good ]; then
    expect=(pass "clock table: every group within the limits")
  else
    expect=(fail "FAIL clk ss: skew [0-9]+ ps over 80" "clock table: 1 limits missed")
  fi
  run_case clock_table_${tree}_$mode "${expect[@]}" -- \
    env CHECK_DB=$work/clock_$tree.odb SIGNOFF_MODE=$mode TABLE=$work/clock_table_${tree}_$mode.txt \
    TABLE_RECORDS=$work/clock_table_${tree}_$mode.records \
    CHECK_SCRIPT=scripts/clock_table.tcl "${openroad[@]}" $cases/two_threads.tcl
done

# an unused spare flop stays out of the table, and one that an ECO has clocked counts in it
derive $work/clock_tree_good.v $work/clock_tree_spares.v 's/^endmodule$/  TIELOx1_ASAP7_75t_L spare_00_00_0_tie (.L(spare_00_00_0_tie));\n  SDFHx1_ASAP7_75t_L spare_00_00_0_flop_0 (.CLK(spare_00_00_0_tie), .D(spare_00_00_0_tie), .SE(spare_00_00_0_tie), .SI(spare_00_00_0_tie), .QN());\n  SDFHx1_ASAP7_75t_L spare_01_00_0_flop_0 (.CLK(clock_leaf[2]), .D(scan_en), .SE(scan_en), .SI(scan_en), .QN());\nendmodule/'
build_db clock_spares $work/clock_tree_spares.v "215.2 134.5" $cases/clock_tree_spares_place.tcl
run_case clock_table_spares pass "clock table: every group within the limits" "^clk +flops top +16 " \
  "^flops: 17 tabled, 0 reached by no clock, 1 unused spares" -- \
  env CHECK_DB=$work/clock_spares.odb SIGNOFF_MODE=func TABLE=$work/clock_table_spares.txt \
  CHECK_SCRIPT=scripts/clock_table.tcl "${openroad[@]}" $cases/two_threads.tcl

# the committed table from both modes' records, and records that a run cut short or garbled
run_case clock_rst_good pass "clock table: .* all [0-9]+ limit checks met" -- \
  env PASS_NAME="self-test" tclsh scripts/clock_table_rst.tcl $work/clock_table_good.rst \
  $work/clock_table_good_func.records $work/clock_table_good_shift.records
run_case clock_rst_content pass "^pass +self-test$" "^commit +\`\`[0-9a-f]{40}" "must not be edited" "^Every limit is met" \
  "^\`\`clk\`\` +SRAM clock pins +\`\`fakeram7_64x256\`\` +6 " -- \
  cat $work/clock_table_good.rst
run_case clock_rst_skew fail "FAIL func, clk at SS: skew [0-9.]+ ps over all sinks" "FAIL shift, clk at SS: skew" \
  "clock table: .* 2 of [0-9]+ limit checks missed" -- \
  tclsh scripts/clock_table_rst.tcl $work/clock_table_skew.rst \
  $work/clock_table_skew_func.records $work/clock_table_skew_shift.records
derive $work/clock_table_good_func.records $work/clock_table_cut_func.records '/^end /d'
run_case clock_rst_cut fail "no end record, so the run stopped early" -- \
  tclsh scripts/clock_table_rst.tcl $work/clock_table_cut.rst \
  $work/clock_table_cut_func.records $work/clock_table_good_shift.records
derive $work/clock_table_good_shift.records $work/clock_table_garbled_shift.records 's/^skew clk ss .*/skew clk ss late/'
run_case clock_rst_garbled fail "line [0-9]+: no figure at word 3 of 'skew clk ss late'" -- \
  tclsh scripts/clock_table_rst.tcl $work/clock_table_garbled.rst \
  $work/clock_table_good_func.records $work/clock_table_garbled_shift.records

# shift timing
# A clock gate, a flop on clk and a flop behind the gate on one chain. The constraints with
# scan_en held at 1 on the port pass no clock edge through the gate. Without scan chains the
# constraints read clean, and with chains but no scan flop they stop.
derive constraints/majorca_spe.sdc $work/shift_port.sdc \
  's/set_case_analysis 1 \[get_pins -of_objects \$scan_flops -filter "name == SE"\]/set_case_analysis 1 [get_ports scan_en]/'
derive $cases/shift_gates.v $work/shift_unread.v \
  's/SDFHx1_ASAP7_75t_R \([a-z_]*\) (.CLK(\([a-z_]*\)), .D(\([a-z_]*\)), .SE(scan_en), .SI([^)]*)/DFFHQNx1_ASAP7_75t_R \1 (.CLK(\2), .D(\3)/'
derive $cases/shift_gates.v $work/shift_unfound.v \
  's/SDFHx1_ASAP7_75t_R \([a-z_]*\) (.CLK(\([a-z_]*\)), .D([a-z_]*), .SE(scan_en), .SI(\([^)]*\))/DFFHQNx1_ASAP7_75t_R \1 (.CLK(\2), .D(\3)/'
build_db shift_gates $cases/shift_gates.v "20 15"
build_db shift_unread $work/shift_unread.v "20 15"
build_db shift_unfound $work/shift_unfound.v "20 15"
run_case shift_timing_good pass "shift timing: every chained scan flop is clocked and its SI timed" "^gated +1 +1 +1$" -- \
  env CHECK_DB=$work/shift_gates.odb CHECK_SCRIPT=scripts/shift_timing.tcl "${openroad[@]}" $cases/two_threads.tcl
run_case shift_timing_port fail "FAIL gated flop gated_flop: SI has no setup check" "^gated +1 +0 +0$" \
  "shift timing: 2 problems" -- \
  env CHECK_DB=$work/shift_gates.odb CHECK_SDC=$work/shift_port.sdc CHECK_SCRIPT=scripts/shift_timing.tcl \
  "${openroad[@]}" $cases/two_threads.tcl
run_case shift_timing_unread fail "FAIL no scan flop on a chain" "shift timing: 1 problems" -- \
  env CHECK_DB=$work/shift_unread.odb CHECK_SCRIPT=scripts/shift_timing.tcl "${openroad[@]}" $cases/two_threads.tcl
run_case shift_timing_unfound fail "the scan inputs drive logic, but no scan flop is found to hold in shift" -- \
  env CHECK_DB=$work/shift_unfound.odb CHECK_SCRIPT=scripts/shift_timing.tcl "${openroad[@]}" $cases/two_threads.tcl

# outline
# The clock-tree netlist at the formula's die, 48% utilization, and a square of the right area.
build_db outline_utilization $cases/clock_tree.v "228.0 142.5"
build_db outline_aspect $cases/clock_tree.v "170.0 170.0"
run_case outline_good pass "outline: utilization and aspect ratio on target" "die 215\.2 x 134\.5 um" -- \
  env CHECK_DB=$work/clock_skew.odb CHECK_SCRIPT=scripts/outline.tcl "${openroad[@]}" $cases/two_threads.tcl
run_case outline_utilization fail "FAIL utilization" "outline: 1 targets missed" -- \
  env CHECK_DB=$work/outline_utilization.odb CHECK_SCRIPT=scripts/outline.tcl "${openroad[@]}" $cases/two_threads.tcl
run_case outline_aspect fail "FAIL aspect ratio" "outline: 1 targets missed" -- \
  env CHECK_DB=$work/outline_aspect.odb CHECK_SCRIPT=scripts/outline.tcl "${openroad[@]}" $cases/two_threads.tcl

# scan shift
derive $cases/scan_chains.v $work/scan_cut.v "s/\.SI(link\[9\])/.SI(1'b0)/"
derive $cases/scan_chains.txt $work/scan_wrong.txt 's/^chain 4 clk 2 noninverting$/chain 4 clk 3 inverting/'
run_case scan_shift_good pass "scan_shift: all 16 chains shift" -- \
  python3 scripts/scan_shift.py --netlist $cases/scan_chains.v --chains $cases/scan_chains.txt --work $work/scan_good
run_case scan_shift_cut fail "scan_shift: 1 chains failed" "^ +9 clk +2 true +broken +FAIL" -- \
  python3 scripts/scan_shift.py --netlist $work/scan_cut.v --chains $cases/scan_chains.txt --work $work/scan_cut
run_case scan_shift_chain_file fail "scan_shift: 1 chains failed" "^ +4 clk +3 inv +2 true +FAIL" -- \
  python3 scripts/scan_shift.py --netlist $cases/scan_chains.v --chains $work/scan_wrong.txt --work $work/scan_wrong
run_case scan_shift_spares pass "scan_shift: all 16 chains shift" "^spare flops: 3, 3 off the chains" \
  "^unscanned flops: 2 spare flops taken into use off the chains: spare_01_00_0_flop_0, spare_02_00_0_flop_0$" -- \
  python3 scripts/scan_shift.py --netlist $cases/scan_spares.v --chains $cases/scan_chains.txt --work $work/scan_spares

# spare cells
# The good case has two groups on 11.5 um2 of logic, so it states its own area share and
# distance limit. Without them the design's limits hold, which the area case shows.
spare_case=(SPARE_LIST=$cases/spares.txt SPARE_DISTANCE_UM=20 "SPARE_AREA_PERCENT=20 30")
derive $cases/spares.v $work/spares_untied.v 's/\(spare_01_00_0_nand_1 (.A(spare_01_00_0_tie), .B(\)spare_01_00_0_tie)/\1)/'
derive $cases/spares.v $work/spares_clocked.v 's/\(spare_00_00_0_flop_0 (.CLK(\)spare_00_00_0_tie)/\1clk)/'
derive $cases/spares.v $work/spares_mix.v '/ spare_01_00_0_xor_0 /d'
derive $cases/spares.v $work/spares_output.v 's/\(spare_00_00_0_inv_1 (.A(spare_00_00_0_tie), .Y(\))/\1y)/'
derive $cases/spares.v $work/spares_revision.v 's/revision_1 (.A(low\[1\])/revision_1 (.A(high[0])/'
derive $cases/spares.txt $work/spares_listing.txt '$a spare_01_00_1 30.00 5.00'
build_db spares_good $cases/spares.v "42.16 22.16" $cases/spares_place.tcl
build_db spares_split $cases/spares.v "42.16 22.16" $cases/spares_split_place.tcl
for name in untied clocked mix output revision; do
  build_db spares_$name $work/spares_$name.v "42.16 22.16" $cases/spares_place.tcl
done
for name in good untied clocked mix output revision split; do
  case $name in
    good) expect=(pass "spare check passed" "^pass +spare_distance +SDFHx1 +at most +[0-9.]+ um" "^pass +revision_ties") ;;
    untied) expect=(fail "^FAIL +spare_ties +spare_01_00_0_nand_1/B open" "spare check: 1 failures") ;;
    clocked) expect=(fail "^FAIL +spare_flops +spare_00_00_0_flop_0 clocked from clk" "^FAIL +spare_ties +spare_00_00_0_flop_0/CLK on clk") ;;
    mix) expect=(fail "^FAIL +spare_groups +spare_01_00_0 lacks xor_0" "^FAIL +spare_distance +XOR2x2") ;;
    output) expect=(fail "^FAIL +spare_ties +spare_00_00_0_inv_1/Y drives y" "spare check: 1 failures") ;;
    revision) expect=(fail "^FAIL +revision_ties +g_bit\[1\] has 0 of its pair driving a load" "spare check: 1 failures") ;;
    split) expect=(fail "^FAIL +revision_ties +g_bit\[3\] split" "spare check: 1 failures") ;;
  esac
  run_case spares_$name "${expect[@]}" -- \
    env CHECK_DB=$work/spares_$name.odb "${spare_case[@]}" "${openroad[@]}" scripts/check_spares.tcl
done
run_case spares_far fail "^FAIL +spare_distance +XOR2x2 +at most +[0-9.]+ um .*limit 8\.0 um" "spare check: 9 failures" -- \
  env CHECK_DB=$work/spares_good.odb "${spare_case[@]}" SPARE_DISTANCE_UM=8 "${openroad[@]}" scripts/check_spares.tcl
run_case spares_listing fail "^FAIL +spare_count +listed but absent: spare_01_00_1" "spare check: 1 failures" -- \
  env CHECK_DB=$work/spares_good.odb "${spare_case[@]}" SPARE_LIST=$work/spares_listing.txt "${openroad[@]}" scripts/check_spares.tcl
# one logic cell alone 70 um east of the groups, on a wider die, asks a group of its own
derive $cases/spares_place.tcl $work/spares_lone_place.tcl '$a put [$block findInst logic_31] 1800 8 PLACED'
build_db spares_lone $cases/spares.v "120.16 22.16" $work/spares_lone_place.tcl
run_case spares_lone fail "^FAIL +spare_count +tile 04_00 has 0, 0\.[0-9] um2 of logic asks 1" -- \
  env CHECK_DB=$work/spares_lone.odb "${spare_case[@]}" "${openroad[@]}" scripts/check_spares.tcl
run_case spares_area fail "^FAIL +spare_area .*limits 1\.0 to 2\.0%, design limit" "spare check: 1 failures" -- \
  env CHECK_DB=$work/spares_good.odb SPARE_LIST=$cases/spares.txt SPARE_DISTANCE_UM=20 "${openroad[@]}" scripts/check_spares.tcl

# shares and utilization with and without spares
run_case cell_shares_spares pass "^spare cells +26 +3\.0 um2" \
  "^SLVT +8 +9\.8% of instances, 14\.3% without spares \(limit 32%, judged with spares\)" "cell shares: within the limits" -- \
  env CHECK_DB=$work/spares_good.odb CHECK_SCRIPT=scripts/cell_shares.tcl "${openroad[@]}" $cases/two_threads.tcl
run_case outline_spares fail "core 798\.4 um2 at 1\.8% with spares, 1\.4% without" "FAIL utilization" -- \
  env CHECK_DB=$work/spares_good.odb CHECK_SCRIPT=scripts/outline.tcl "${openroad[@]}" $cases/two_threads.tcl

# scan chains of the floorplan check with a spare flop off them, and with a stray flop
# The case has no macros, pins or revision ties, so the check fails on those in both runs.
derive $cases/floorplan_chains.v $work/floorplan_stray.v \
  's/^endmodule$/  SDFHx1_ASAP7_75t_R stray_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_en), .QN());\nendmodule/'
build_db floorplan_spare $cases/floorplan_chains.v "30 20"
build_db floorplan_stray $work/floorplan_stray.v "30 20"
run_case floorplan_spare fail "^pass +scan_chains +16 chains of( 1){16} flops, 1 spare flops off the chains" "^FAIL +revision_ties" -- \
  env CHECK_DB=$work/floorplan_spare.odb "${openroad[@]}" scripts/check_floorplan.tcl
run_case floorplan_stray fail "^FAIL +scan_chains +16 of 17 scan flops on chains" -- \
  env CHECK_DB=$work/floorplan_stray.odb "${openroad[@]}" scripts/check_floorplan.tcl

# reset X
# sign_valid keeps its old value in reset instead of clearing, so it stays unknown.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
derive rtl/spe_sign_out.sv $work/reset_x/spe_sign_out.sv "s/sign_valid <= 1'b0;/sign_valid <= sign_valid;/"
run_case reset_x_good pass "RESET X CHECK PASS" -- \
  env XCHECK_OUT=$work/reset_x_good bash scripts/check_reset_x.sh "${rtl[@]}"
run_case reset_x_sign_valid fail "RESET X CHECK FAIL" "unknown control output after reset" -- \
  env XCHECK_OUT=$work/reset_x_bad bash scripts/check_reset_x.sh "${rtl[@]/rtl\/spe_sign_out.sv/$work/reset_x/spe_sign_out.sv}"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
