# Majorca-SPE

Majorca-SPE is the transform-block sign prediction engine of a video codec. For
every transform block from 4x4 to 32x32 it selects up to eight large
low-frequency coefficients, forms their residual on the block boundary by a
separable partial inverse transform (DCT-II, DST-VII, DCT-VIII), scores every
sign hypothesis against the reconstructed neighbors in 64 lanes, and sends the
least-cost signs to the entropy stage. It is one flat hard macro on ASAP7 at
1.0 GHz with 15 SRAM macros, delivered to chip integration as GDS, LEF,
Liberty, SDC, netlist and pin order.

![floorplan of the fifth pass: macros by role, standard-cell density and the M8/M9 supply straps](runs/floorplan.png)

The design is **not signed off**. The RTL is frozen at commit `9e8617c`,
and its reference model and testbench pass with mutants, coverage and the
self-test of the project's checks in CI. The fifth pass, the first on that
RTL and with the clock tree that hangs the clock gates on the register
tree, met setup and hold at SS, TT and FF in both modes on the sign-off
extraction (+6.0 ps setup at SS, +2.7 ps hold at FF), and its rtl,
equivalence, bench, gate-level and grid checks pass. It is not signed off
for three reasons: 15 far load pins of long nets exceed the slew limit at
SS, its final database and GDS fail routing, drc and lvs because the ECO stage
wrote that database after extraction had reordered the wires, and the
committed views were those of the fourth pass when it ran. The clock table
meets its limits on extracted wires in both modes (303 ps insertion, 74 ps
skew at SS).

The sixth pass (runs/sixth_pass.rst), one uninterrupted `make signoff`
from a fresh clone of `6648a0d` with an empty build folder, carries the
fixes for the first two: the ECO keeps its database before extraction, and
a mend gives the far loads of long routed nets a stronger driver or a
buffer. Its flow repeated the fifth pass's figures to the detailed route,
and its ECO ended after three rounds at +4.5 ps setup at SS and +7.9 ps
hold at FF on its own extraction. In its sign-off run, routing, drc, lvs,
rtl and slack (setup and hold at every corner in both modes) pass on the
database kept before extraction; electrical fails on one pin
alone, the output of a buffer that the mend put on a tie-low net (838 ps
at SS; the mend leaves tie cells' nets since `9e532ed`); rebuilt fails on
the Liberty views, which follow the ECO's reroute, so the views committed
before a pass must come from an earlier pass of the same flow. The run printed
`SIGNOFF FAIL majorca_spe (not signed off): 27 passed; failed: electrical,
rebuilt`, with setup +4.5 ps and hold +2.7 ps (runs/signoff.csv); the
table below keeps the fifth pass's other figures, with the sixth pass's
where read.

The picture shows the floorplan of the fifth pass: line buffers along the
north edge, coefficient banks at the west and the two template-store
columns facing each other across the 45 um channel.

## Targets and results

Flow and sign-off figures are from the fifth pass, `make signoff
SIGNOFF_ARGS=--record PASS_NAME="fifth pass"` at commit `a46370d`
(runs/fifth_pass.rst, runs/signoff.csv). Its layout stages ran with the
flow of `0ff55d0` (the same inputs as `a46370d` up to the final stage) in one build folder,
started from a fresh clone of `db81c06` with an empty build folder; the
ECO stage was started again once after the machine's out-of-memory killer
stopped it. Timing figures rest on the fake SRAMs' typical-only views and
are estimates. The sign-off run printed `SIGNOFF FAIL majorca_spe (not signed
off): 24 passed; failed: routing, drc, lvs; open: electrical, rebuilt`.

| target | limit | result | source |
|---|---|---|---|
| block interval, sustained 8x8 blocks, eight candidates | at most 72 cycles | 44 cycles | bench `workload` |
| sign latency after an 8x8 block's last coefficient beat | at most 144 cycles | 131 cycles | bench `workload` |
| 8x8 latency behind sparse and full 32x32 blocks | at most 144 cycles | met (144 in the worst case) | bench `latency` |
| cycles per sample, worst uniform 4:2:0 partition | at most 1.25 | 1.22 | bench `workload` |
| bench, gate-level simulation, equivalence, rtl | all pass | pass | `signoff run` (bench, gatesim, equiv, rtl) |
| four-state reset check | no unknown control output after reset | passes (CI at `80cb0a5`) | `scripts/check_reset_x.sh` |
| mutants caught | 26 of 30, 14 of 20 control | pass | `signoff run` (mutants) |
| coverage | 90% lines and branches | pass | `signoff run` (coverage) |
| synthesized cells | at most 144,000 (estimate about 48,000) | 129,813 (17,405 um2) | build/flow/synth/stat.txt, runs/cell_count.rst |
| clock, placed | 1.0 GHz at SS, within 50 ps | -1.8 ps (met) | runs/fifth_pass.rst |
| setup, extracted, both modes | 1.0 GHz at SS, TT and FF | met: +6.0 ps at SS, +143.3 ps at TT, +202.8 ps at FF in `func`; `shift` +6.44 ns | `signoff run` (slack) |
| hold, extracted, both modes | no negative slack | met: +2.7 ps at FF, +9.6 ps at TT, +16.6 ps at SS | `signoff run` (slack) |
| slew | 320 ps | fifth pass: 15 pins over at SS (worst 376 ps); sixth pass: 1 pin over at each corner (838 ps at SS), a buffer that the ECO put on a tie-low net | `signoff run` (electrical) |
| port buffers | a buffer at each switching port | pass | `signoff run` (electrical) |
| clock slew, port skew | 60 ps at TT, 50 ps | 36 ps; 21 ps at SS, 21 at TT, 23 at FF | `signoff run` (clocks) |
| insertion delay, skew | 350 ps, 80 ps, SS and FF, both modes | met on extracted wires in both modes: insertion up to 303 ps at SS (u_hyp), skew 74 ps at SS and 58 ps at FF, SRAMs 17 ps early | `make clock-table` (views/clock_table.rst) |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of instances | 3.9% (7,805 cells, 796 um2); SLVT 12.0% | `scripts/cell_shares.tcl` |
| scan shift through 16 chains | every chain's length and inversion | all 16 shift (1,270 or 1,271 flops, chain 15 86), on the routed netlist | `scripts/scan_shift.py` |
| global-route overflow | none | none | runs/fifth_pass.rst |
| detailed routing | no violation | fifth pass fail (54,264 rule markers in the database written after extraction); sixth pass: pass | `signoff run` (routing) |
| DRC, LVS | clean | fifth pass fail (database written after extraction); sixth pass: pass, DRC on 143 of 714 windows | `signoff run` (drc, lvs) |
| static IR drop | 3% per rail | 2.79% VDD, 2.86% VSS, at the register file | `signoff run` (ir) |
| power | - | 161.3 mW on the workload (estimate; 116.4 mW of it the SRAMs' stated power) | `signoff run` (power) |
| outline | at most 68,228 um2, 1.6:1 at 54% utilization | 330.4 x 206.5 um (68,227.6 um2); routed at 53.8%, 1.600:1; goal met | `scripts/outline.tcl`, `signoff run` (goals) |

## What is open

- drc and lvs failed on the fifth pass's final database and GDS, which the
  ECO stage wrote after extraction had reordered the wires and dropped the
  router's patches (43,197 V1 enclosure markers, 11 wires missing from the
  GDS, 54,264 router markers). The ECO keeps each round's database before
  extraction since `aee86ef`, and the sixth pass's drc (sampled windows)
  and lvs pass, and so does its routing check.
- electrical: 15 pins exceeded the 320 ps slew limit at SS in the fifth
  pass (worst 376 ps), the far loads of long nets. The ECO's mend
  (`b66d726`) cleared them in the sixth pass, whose sign-off run finds one
  pin over at each corner: the output of the buffer that the mend put on
  the tie-low net of 68 SRAM pins (838 ps at SS, 549 at TT, 384 at FF).
  The mend now leaves tie cells' nets (`9e532ed`) and splits a
  wire-dominated net with a buffer instead of resizing its driver
  (`b28e621`); neither has been through a pass.
- rebuilt: the Liberty views differ by 1 to 3% in about 2,200 entries
  from one pass to the next whenever the ECO changes, because it routes the
  whole design again; the abstract, constraints and pin order stay equal.
  The sixth pass's views are committed (`708bc38`), and a pass passes
  rebuilt only after a pass of the same flow has committed its views.
- The done condition of the closure work, one uninterrupted `make signoff`
  from a fresh clone with an empty build folder ending in SIGNOFF PASS,
  is not met: the sixth pass is uninterrupted, but its ECO left the one
  slew pin above. DRC has been judged only on the default draw of
  windows; the two further seeds wait for that pass.
- Release 1.0 (the release run, `signoff run --release`) has not been run.
- The architecture asks for double-width clock trunks on M5 and M6, which
  the kit's width tables do not allow; the trunks have the minimum width and
  double spacing (doc/clock_tree.rst).
- signoff/pending lists electrical and rebuilt with their figures from the
  sixth pass.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
`openroad`, `yosys` with `read_slang`, `verilator`, `iverilog`, `klayout` and
Python 3, and the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, model self-test, bench, mutants, reset check, self-test of the checks, synthesis and the flow through global placement, early sign-off and floorplan check |
| `python3 model/test_model.py` | reference model self-test, and that the committed cases equal a fresh generation |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases |
| `signoff run signoff/majorca_spe.toml --only design,bench` | the bench on the RTL |
| `make place` | synthesis, floorplan, pins, grid and placement in build/flow |
| `make groute` | the clock tree, and global routing with hold repair |
| `make route` | detailed routing to iteration `ROUTE_END_ITER` (24), started only above the slack floors `ROUTE_SETUP_FLOOR_PS` and `ROUTE_HOLD_FLOOR_PS` |
| `make eco` | far-load mend, slew, setup and hold repair on extracted parasitics of the routed wires, then a detailed route of the whole design along the kept guides, up to three rounds while a slew or capacitance miss is left; `ROUTE_ECO=0` leaves it out of the final database |
| `make signoff` | the whole flow to GDS and the hand-off views, then the full sign-off run (`SIGNOFF_ARGS=--record` to record its figures) and the project's own checks |
| `make views` | hand-off views in build/flow/views: LEF, Liberty at SS, TT and FF (a session each), SDC of both modes, netlist, SPEF, pin order and a link to the GDS; the small ones are committed in views/ (views/README.rst) |
| `make clock-table` | insertion delay and skew per sink group at SS and FF in both modes on the views' extracted wires; writes views/clock_table.rst (`PASS_NAME` names the pass) and fails on a missed limit |
| `make picture` | the floorplan picture (scripts/floorplan_picture.py) from the final DEF: macros by role, cell density, M8/M9 straps |
| `bash scripts/check_reset_x.sh` | four-state reset check in Icarus |
| `make check-selftest` | each project check on a bad input that it must reject and a good one that it must pass |

CI (`bash .ci/run`) passed at `6648a0d` and at `5e9110d` from a fresh
clone with an empty HOME: 8 steps, 0 failed, 26 minutes each. The later
commits change documents, the committed Liberty views and the pending list.

build/ is a work folder and is not committed; each stage reruns when the
content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `majorca_spe` |
| model/ | bit-exact reference model, its self-test and the case generator |
| tb/ | self-checking top-level testbench and a second ring node |
| tests/cases/ | generated bench cases (model/gen_cases.py), and the netlists and scripts of the checks' self-test |
| sim/ | behavioural models of the SRAM macros and the clock gate |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow driven by the Makefile |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | project checks (floorplan, reset, scan, clock table, cell shares, outline) and their self-test |
| doc/ | specification, interface, units, floorplan, clock tree, integration notes, design review |
| runs/ | run records, the table of runs, the sign-off record (signoff.csv) and the layout picture |
| views/ | hand-off views of the last routed pass (generated by `make views`) and its clock table (`make clock-table`) |
