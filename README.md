# Majorca-SPE

Majorca-SPE is the transform-block sign prediction engine of a video codec. For
every transform block from 4x4 to 32x32 it selects up to eight large
low-frequency coefficients, forms their residual on the block boundary by a
separable partial inverse transform (DCT-II, DST-VII, DCT-VIII), scores every
sign hypothesis against the reconstructed neighbors in 64 lanes, and sends the
least-cost signs to the entropy stage. It is one flat hard macro on ASAP7 at
1.0 GHz with 15 SRAM macros, delivered to chip integration as GDS, LEF,
Liberty, SDC, netlist and pin order.

![placed layout](runs/placed.png)

The design is **not signed off**. The RTL is frozen (commit `596d42b`), and
its reference model and testbench pass with mutants, coverage and the
self-test of the project's checks in CI. Placement meets its gate: -5.8 ps at
SS with scan flops, clock gates, OCV and uncertainty in, against -50 ps. The
first routed pass has been through the clock tree and global routing. Its
detailed routing did not converge in three hours and was stopped, so the
ECO, GDS, the hand-off views and the full sign-off run have not been made. The picture shows the placed die of the routed pass, after the clock tree
and global routing, with the M8/M9 grid: line buffers along the north edge,
coefficient banks at the west and the two template-store columns at the
centre.

## Targets and results

Flow figures are from the flow at commit `c5f06b7` on the RTL of `596d42b`
(runs/routed_pass.rst); function figures and CI from `faa2c81`
(`bash .ci/run`, 8 steps passed in about 21 minutes; later commits change
documents only). Timing figures rest on the fake SRAMs' typical-only views
and are estimates.

| target | limit | result | source |
|---|---|---|---|
| block interval, sustained 8x8 blocks, eight candidates | at most 72 cycles | 44 cycles | bench `workload` |
| sign latency after an 8x8 block's last coefficient beat | at most 144 cycles | 131 cycles | bench `workload` |
| 8x8 latency behind sparse and full 32x32 blocks | at most 144 cycles | met (144 in the worst case) | bench `latency` |
| cycles per sample, worst uniform 4:2:0 partition | at most 1.25 | 1.22 | bench `workload` |
| bench runs | all pass | 11 of 11 | `signoff run --only design,bench` |
| four-state reset check | no unknown control output after reset | passes | `scripts/check_reset_x.sh` |
| early sign-off on the placed database | constraints, exceptions, taps | passes | `signoff run --early` |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches | `signoff run --only coverage` |
| synthesized cells | at most 144,000 (96,000 planned) | 128,547 (17,311 um2) | build/flow/synth/stat.txt |
| clock, placed | 1.0 GHz at SS, within 50 ps | -5.8 ps (met) | runs/routed_pass.rst |
| clock, after the tree | 1.0 GHz at SS | -28.5 ps with estimated wires | runs/routed_pass.rst |
| clock, global route | 1.0 GHz at SS and FF | -156 ps setup, -48.6 ps hold at FF; -290 ps after hold repair and a second route | runs/routed_pass.rst |
| insertion delay, skew | 350 ps, 80 ps, SS and FF, both modes | missed: up to 403 ps, skew 139 ps at SS, 120 ps at FF (both modes, estimated wires) | runs/routed_pass.rst |
| hold buffers | under 10% of cell area | 3.8% after the tree | `scripts/cell_shares.tcl` |
| SLVT share | at most 32% of instances | 12.2% after the tree | `scripts/cell_shares.tcl` |
| global-route overflow | none | none | runs/routed_pass.rst |
| outline | 1.6:1 at 54% utilization | 320.0 x 200.0 um at 55.2% placed, not frozen | doc/floorplan.rst |
| detailed routing, static IR drop, DRC, LVS | clean, 3% per rail | open | |

## What is open

- The first routed pass (flow of commit `c5f06b7`) was not finished. Its
  detailed routing did not converge (57,818 violations after the first
  iteration, 556 after thirty-eight, in three hours) and was stopped. The
  ECO, GDS, the hand-off views and the full `signoff run` in both modes were
  not reached.
- Setup on global-route parasitics misses by 150 to 340 ps. The worst paths
  are single nets that the global router detours around the east column of
  the template store, since M6 is the only horizontal layer over the macros.
  The floorplan and the placement of the MAC result logic are the next step.
- The flow at this commit adds routability-driven placement, repeaters on
  wires over 100 um, delay ahead of early clock gates and heavier
  global-route reductions on M2 to M4. Judged at global route, they cut the
  total negative slack to a third and the clock skew from 139 to 119 ps, but
  left hold after the tree at -22.8 ps at FF (RSZ-0064). They have not been
  through detailed routing.
- Clock insertion and skew miss their limits; the latest registers sit
  along the north edge behind long level-six nets.
- The outline is not frozen, because no routed database exists yet.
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
| `make route` | detailed routing, started only above the slack floors `ROUTE_SETUP_FLOOR_PS` and `ROUTE_HOLD_FLOOR_PS` |
| `make eco` | setup and hold repair on extracted parasitics of the routed wires, and rerouting of the touched nets |
| `make signoff` | the whole flow to GDS, the hand-off views beside the full sign-off run, then the project's own checks |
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
| runs/ | run records and the table of runs |
