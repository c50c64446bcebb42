# Majorca-SPE

Majorca-SPE is the transform-block sign prediction engine of a video codec. For
every transform block from 4x4 to 32x32 it selects up to eight large
low-frequency coefficients, forms their residual on the block boundary by a
separable partial inverse transform (DCT-II, DST-VII, DCT-VIII), scores every
sign hypothesis against the reconstructed neighbors in 64 lanes, and sends the
least-cost signs to the entropy stage. It is one flat hard macro on ASAP7 at
1.0 GHz with 15 SRAM macros, delivered to chip integration as GDS, LEF,
Liberty, SDC, netlist and pin order.

![routed layout](runs/layout.png)

The design is **not signed off**. The RTL is frozen (commit `596d42b`), and
its reference model and testbench pass with mutants, coverage and the
self-test of the project's checks in CI. The second routed pass took it from
an empty build folder, with `make` stage by stage and then `make signoff`,
through placement, clock trees, global and detailed routing, fill and GDS to
the hand-off views and a complete `signoff run` in both modes. Its verdict was SIGNOFF FAIL: besides the seven
open items, ten checks that passed still had pending rows written before any
routed run, and the command fails a pending row with nothing under it. Those
rows are gone and signoff/pending lists every miss with its figure; no run
has been made with the new list yet. Function, gate-level simulation,
equivalence, structure, crossings, placement, macros, the grid, power, LVS,
antennas, parasitics, corners, the hand-off views and the constraint checks
pass. Timing misses by 150 ps of setup at SS and 20 ps of hold at FF on
extracted wires, the router stopped at iteration 24 with 670 violations (654 of them on the
clock trunks), and the DRC deck rejects the power grid's via stacks and the
double-width clock wires. The picture shows the routed die with the M8/M9
grid: line buffers along the north edge, coefficient banks at the west and
the two template-store columns at the centre.

## Targets and results

Flow and sign-off figures are from the flow at commit `342ec5a` on the RTL
of `596d42b` (runs/signoff_pass.rst, `make signoff` with `--record`;
runs/signoff.csv); that commit differs from the one that ran the stages only
in writing the final netlist before the port renaming, and the final database
is the same. Function figures are from the same sign-off run. CI passed at
`7110075` from a fresh clone with an empty HOME (`bash .ci/run`, 8 steps, 0
failed, 21 minutes), with the fixed outline and the new grid in its flow to
global placement; later commits change documents only. Timing
figures rest on the fake SRAMs' typical-only views and are estimates. The
commits after `342ec5a` fix the outline and change the power grid (below);
they have been through CI's flow to global placement and the early sign-off,
not further.

| target | limit | result | source |
|---|---|---|---|
| block interval, sustained 8x8 blocks, eight candidates | at most 72 cycles | 44 cycles | bench `workload` |
| sign latency after an 8x8 block's last coefficient beat | at most 144 cycles | 131 cycles | bench `workload` |
| 8x8 latency behind sparse and full 32x32 blocks | at most 144 cycles | met (144 in the worst case) | bench `latency` |
| cycles per sample, worst uniform 4:2:0 partition | at most 1.25 | 1.22 | bench `workload` |
| bench, gate-level simulation, equivalence | all pass | pass | `signoff run` (bench, gatesim, equiv) |
| four-state reset check | no unknown control output after reset | passes | `scripts/check_reset_x.sh` |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches | `signoff run --only coverage` |
| synthesized cells | at most 144,000 (96,000 planned) | 128,547 (17,311 um2) | build/flow/synth/stat.txt |
| routed cells | - | 150,833, 20,907 um2 with taps | `scripts/outline.tcl` |
| clock, placed | 1.0 GHz at SS, within 50 ps | -0.7 ps (met) | runs/signoff_pass.rst |
| setup, extracted, both modes | 1.0 GHz at SS, TT and FF | -149.5 ps at SS in `func` (540 endpoints); `shift` met | `signoff run` (slack) |
| hold, extracted, both modes | no negative slack | -20.0 ps at FF (50 endpoints), -12.4 ps at SS | `signoff run` (slack) |
| slew | 320 ps | 360 pins over at SS, worst 651 ps | `signoff run` (electrical) |
| insertion delay, skew | 350 ps, 80 ps, SS and FF, both modes | missed: up to 398 ps at SS; skew 115 ps at SS, 95 ps at FF (both modes alike) | `make clock-table` |
| hold buffers | under 10% of cell area | 4.4% (8,971 cells, 914 um2) | `scripts/cell_shares.tcl` |
| SLVT share | at most 32% of instances | 12.0% | `scripts/cell_shares.tcl` |
| scan shift through 16 chains | every chain's length and inversion | all 16 shift (1,270 or 1,271 flops, chain 15 90), on the routed netlist | `scripts/scan_shift.py` |
| global-route overflow | none | none | runs/signoff_pass.rst |
| detailed routing | no violation | 670 after iteration 24 (654 on clock trunks) | runs/signoff_pass.rst |
| DRC, LVS | clean | DRC: 5 rules (grid vias, clock wire widths); LVS passes | `signoff run` (drc, lvs) |
| static IR drop | 3% per rail | 8.2% VDD, 9.2% VSS | `signoff run` (ir) |
| power | - | 160.7 mW on the workload | `signoff run` (power) |
| outline | 1.6:1 at 54% utilization | fixed at 330.4 x 206.5 um (68,227.6 um2); the pass ran on 320.0 x 200.0 um at 57.5% | doc/floorplan.rst |

## What is open

- Setup misses by 150 ps at SS on extracted wires. The worst paths run from
  the MAC array, west of the template store, to the result store registers,
  which the placer puts east of it beside the lanes that read them, so every
  result bit crosses both store columns on M6 or around them. A trial with
  placement corridors between the store macros made timing worse and is not
  kept. Keeping the result store beside the MAC array, or moving the store
  cluster, is the next step.
- Hold misses by 20 ps at FF on 50 endpoints, and 360 pins break the slew
  limit. The ECO stage (`make eco`, repair on extracted wires with
  incremental rerouting) exists but has not run on a routed database.
- Detailed routing stops at iteration 24 (`ROUTE_END_ITER`). Of its 670
  violations 654 lie on the clock trunks: ASAP7 allows no M5 or M6 wire
  whose width is an even multiple of the minimum, and no bend on M5, so the
  double-width trunk rule needs another width.
- The power grid's stacked vias from M5 to M8 break M6.W.2 and V7.M7.EN.1.
  The flow now joins M6 to M8 through M7 straps, which the DRC deck passed
  on the grid alone; the full flow has not run with it.
- The rtl check finds 604 registers whose next state differs from the RTL
  and 337 netlist registers with no RTL name (flattened two-dimensional
  arrays); the gate-level simulation of the bench passes on both netlists.
- Clock insertion (up to 398 ps) and skew (115 ps at SS) miss 350 and 80 ps,
  and the sign-off run finds port skew of 75 ps (limit 50) and clock slew of
  148 ps at TT (limit 60).
- Static IR drop is 8.2% on VDD and 9.2% on VSS against 3%, worst at the
  left buffer macro; the cause has not been read yet.
- The outline is fixed at 330.4 x 206.5 um from the routed design of this
  pass; the pass itself ran on the netlist's 320.0 x 200.0 um die.
- signoff/pending lists every miss with its figure.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
`openroad`, `yosys` with `read_slang`, `verilator`, `iverilog`, `klayout` and
Python 3, and the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, model self-test, bench, mutants, reset check, self-test of the checks, synthesis and the flow through placement, early sign-off and floorplan check |
| `python3 model/test_model.py` | reference model self-test, and that the committed cases equal a fresh generation |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases |
| `signoff run signoff/majorca_spe.toml --only design,bench` | the bench on the RTL |
| `make place` | synthesis, floorplan, pins, grid and placement in build/flow |
| `make groute` | the clock tree, and global routing with hold repair |
| `make route` | detailed routing to iteration `ROUTE_END_ITER` (24), started only above the slack floors `ROUTE_SETUP_FLOOR_PS` and `ROUTE_HOLD_FLOOR_PS` |
| `make eco` | setup and hold repair on extracted parasitics of the routed wires, and rerouting of the touched nets; taken into the final database with `ROUTE_ECO=1` (not yet run) |
| `make signoff` | the whole flow to GDS, the hand-off views beside the full sign-off run (`SIGNOFF_ARGS=--record` to record its figures), then the project's own checks |
| `make views` | hand-off views: LEF, Liberty at SS, TT and FF (a session each), SDC, netlist, SPEF and pin order; the small ones are committed in views/ |
| `bash scripts/check_reset_x.sh` | four-state reset check in Icarus |
| `make check-selftest` | each project check on a bad input that it must reject and a good one that it must pass |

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
| doc/ | specification, interface, units, floorplan, design review |
| runs/ | run records, the table of runs, the sign-off record (signoff.csv) and the layout picture |
| views/ | hand-off views of the last routed pass (generated by `make views`) |
