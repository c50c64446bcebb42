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

The design is **not signed off**. The RTL is frozen at commit `9e8617c`
(one change after `596d42b`, for the rtl check), and its reference model and
testbench pass with mutants, coverage and the self-test of the project's
checks in CI. The fourth pass ran `make signoff` from a fresh clone with an
empty build folder: synthesis, floorplan on the fixed outline, scan,
placement, clock trees, global and detailed routing, the ECO stage on
extracted wires, fill, GDS, the hand-off views and the whole `signoff run`
in both modes, then the project's own checks. Setup and hold are met at SS,
TT and FF in both modes on the sign-off extraction (+2.3 ps setup at SS,
+3.8 ps hold at FF), and clock slew, port skew and static IR drop now pass.
What remains open is 19 pins over the slew limit at SS, the rtl check on
the constant RTL bits that `9e8617c` removes, and the insertion delay limit
of the clock table, missed by 2 ps on extracted wires. The picture shows
the routed die: line buffers along the north edge, coefficient banks at the
west and the two template-store columns at the centre.

## Targets and results

Flow and sign-off figures are from the fourth pass, `make signoff
SIGNOFF_ARGS=--record` at commit `12ab625` on the RTL of `596d42b`
(runs/fourth_pass.rst, runs/signoff.csv). Its stages up to the detailed
route ran from a fresh clone of `dc94a06`, and the make was started again
at `12ab625` in the same build folder, which changes none of their inputs.
Three groups of the sign-off run stopped on a machine fault (`/dev/null`
briefly replaced) and were run again in the same build folder; the table
gives the reruns. Timing figures rest on the fake SRAMs' typical-only views
and are estimates. The commits after `12ab625` change the RTL (constant
bits), the clock tree, the ECO's slew margin and the clock table for the
next pass; the clock tree change has run only in its trial
(runs/cts_trial.rst). CI is described under Building and testing.

| target | limit | result | source |
|---|---|---|---|
| block interval, sustained 8x8 blocks, eight candidates | at most 72 cycles | 44 cycles | bench `workload` |
| sign latency after an 8x8 block's last coefficient beat | at most 144 cycles | 131 cycles | bench `workload` |
| 8x8 latency behind sparse and full 32x32 blocks | at most 144 cycles | met (144 in the worst case) | bench `latency` |
| cycles per sample, worst uniform 4:2:0 partition | at most 1.25 | 1.22 | bench `workload` |
| bench, gate-level simulation, equivalence | all pass | pass | `signoff run` (bench, gatesim, equiv) |
| four-state reset check | no unknown control output after reset | passes | `scripts/check_reset_x.sh` |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff run --only mutants,drc` (rerun) |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches | `signoff run` (coverage) |
| synthesized cells | at most 144,000 (96,000 planned) | 129,358 (17,410 um2) | build/flow/synth/stat.txt |
| routed cells | - | 151,865, 20,939 um2 with taps | `scripts/outline.tcl` |
| clock, placed | 1.0 GHz at SS, within 50 ps | -2.7 ps (met) | runs/fourth_pass.rst |
| setup, extracted, both modes | 1.0 GHz at SS, TT and FF | met: +2.3 ps at SS, +142.2 ps at TT, +205.3 ps at FF in `func`; `shift` +6.43 ns | `signoff run` (slack) |
| hold, extracted, both modes | no negative slack | met: +3.8 ps at FF, +11.8 ps at TT, +17.9 ps at SS | `signoff run` (slack) |
| slew | 320 ps | 19 pins over at SS (worst 451 ps), 15 at TT, 9 at FF | `signoff run` (electrical) |
| port buffers | a buffer at each switching port | pass | `signoff run` (electrical) |
| clock slew, port skew | 60 ps at TT, 50 ps | 32 ps; 45 ps at SS, 40 at TT, 38 at FF | `signoff run` (clocks) |
| insertion delay, skew | 350 ps, 80 ps, SS and FF, both modes | extracted wires: insertion up to 352 ps at SS (u_fetch), skew 79 ps at SS and 63 ps at FF, SRAMs 27 ps early; both modes alike | `make clock-table` (views/clock_table.rst) |
| hold buffers | under 10% of cell area | 4.4% (8,997 cells, 917 um2) | `scripts/cell_shares.tcl` |
| SLVT share | at most 32% of instances | 12.4% | `scripts/cell_shares.tcl` |
| scan shift through 16 chains | every chain's length and inversion | all 16 shift (1,270 or 1,271 flops, chain 15 86), on the routed netlist | `scripts/scan_shift.py` |
| global-route overflow | none | none | runs/fourth_pass.rst |
| detailed routing | no violation | 0 after the route and after the ECO's reroute | `signoff run` (routing) |
| DRC, LVS | clean | DRC: no judged marker on the 143 of 714 windows that the deck ran on; LVS passes (metal traced to the cells' pins) | `signoff run` (lvs), `--only mutants,drc` (rerun) |
| static IR drop | 3% per rail | 2.8% VDD, 2.9% VSS, at the register file | `signoff run` (ir) |
| power | - | 160.9 mW on the workload (estimate) | `signoff run` (power) |
| outline | 1.6:1 at 54% utilization | 330.4 x 206.5 um (68,227.6 um2); routed at 53.9%, 1.600:1 | `scripts/outline.tcl` |

## What is open

- 19 pins exceed the 320 ps slew limit at SS (worst 451 ps), on four nets
  of 60 to 80 um driven by a lane entry flop or a BUFx2. They came out of
  the ECO stage's reroute over the limit, because its electrical repair had
  no margin. The ECO of the next pass repairs with the 20% margin of the
  other stages.
- The rtl check finds 44 registers and 64 SRAM inputs fed by RTL bits that
  only ever load a constant and have no reset. The RTL of `9e8617c` writes
  them as constants, and its synthesis passes the check; it has not been
  through a pass (runs/rtl_names.rst).
- The clock table misses the 350 ps insertion limit by 2 ps at one
  `u_fetch` register at SS on extracted wires; skew and the SRAMs' early
  arrival meet their limits. Its `make` target timed the routed database on
  placement estimates, 25 to 90 ps later than the extraction, and failed on
  every group; it now reads the views' SPEF. The clock tree of the next
  pass, with the gates on the register tree and the SRAM pins on buffers of
  their own, met the table on the third pass's placement with estimated
  wires (runs/cts_trial.rst).
- The ECO stage routes the whole design again, because the detailed router
  routes every net that has a guide: with only the changed nets' wires
  removed it saw 3.65 million violations, and with the other nets' guides
  cleared 1.6 million (runs/eco_trial.rst). The stage takes 37 minutes.
- The sign-off run of this pass is complete in every group, but mutants,
  drc and rtl come from reruns in the same build folder after a machine
  fault, and rebuilt passes only against the views committed after it.
- The architecture asks for double-width clock trunks on M5 and M6, which
  the kit's width tables do not allow; the trunks have the minimum width and
  double spacing (doc/clock_tree.rst).
- signoff/pending lists every miss with its figure.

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
| `make eco` | slew, setup and hold repair on extracted parasitics of the routed wires, then a detailed route of the whole design along the kept guides; `ROUTE_ECO=0` leaves it out of the final database |
| `make signoff` | the whole flow to GDS and the hand-off views, then the full sign-off run (`SIGNOFF_ARGS=--record` to record its figures) and the project's own checks |
| `make views` | hand-off views in build/flow/views: LEF, Liberty at SS, TT and FF (a session each), SDC of both modes, netlist, SPEF, pin order and a link to the GDS; the small ones are committed in views/ (views/README.rst) |
| `make clock-table` | insertion delay and skew per sink group at SS and FF in both modes on the views' extracted wires; writes views/clock_table.rst (`PASS_NAME` names the pass) and fails on a missed limit |
| `make picture` | the floorplan picture (scripts/floorplan_picture.py) from the final DEF: macros by role, cell density, M8/M9 straps |
| `bash scripts/check_reset_x.sh` | four-state reset check in Icarus |
| `make clock-table` | insertion delay and skew per sink group in both modes on the final database and the views' SPEF; writes views/clock_table.rst, whose header names the pass given as `PASS_NAME`, and fails on a missed limit |
| `make check-selftest` | each project check on a bad input that it must reject and a good one that it must pass |

CI (`bash .ci/run`) passed at `db81c06` from a fresh clone with an empty
HOME: 8 steps, 0 failed, 22 minutes beside a flow run. Later commits change
documents only.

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
