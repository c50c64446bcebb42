# Majorca-SPE

Majorca-SPE is the transform-block sign prediction engine of a video codec. For
every transform block from 4x4 to 32x32 it selects up to eight large
low-frequency coefficients, forms their residual on the block boundary by a
separable partial inverse transform (DCT-II, DST-VII, DCT-VIII), scores every
sign hypothesis against the reconstructed neighbors in 64 lanes, and sends the
least-cost signs to the entropy stage. It is one flat hard macro on ASAP7 at
1.0 GHz with 15 SRAM macros, delivered to chip integration as GDS, LEF,
Liberty, SDC, netlist and pin order.

![floorplan of the final database: macros by role, standard-cell density, the M8/M9 supply straps and the spare cells](runs/floorplan.png)

**Release 1.2** is the error count repair (runs/count_repair.rst), and its
layout is **signed off** by a whole sign-off run; the release run and the
tag are not made yet. Release 1.1's intake counted the early end of a
coefficient block into `ERROR_COUNT` even when the block was later dropped,
and lost one count when a block with an illegal header was paired in the
cycle of its early end. The mend is in the RTL at commit `3343946`: an early
end counts once for a paired block and never for a dropped one, and two
events in one cycle count two (interface description, Coefficient beats and
Matching the two streams). The bench test `error_order` (commit `807e956`)
failed on release 1.1's RTL with 185 of 360 orders miscounted and passes on
the mended RTL, and CI passed at `3343946`. `REVISION` reads `0x0000_1200`.
The block was laid out again from synthesis on that RTL (the count repair
pass, `make views` in the working checkout), and its views are committed
(`d33c0ba`); the abstract and the pin order equal release 1.1's byte for
byte. On that build, `make signoff SIGNOFF_ARGS=--record PASS_NAME="count
repair pass"` at `d33c0ba` printed

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

and the own checks passed, exit status 0; runs/signoff.csv holds its
figures (commit `9908c97`). Release 1.1 stays at tag `v1.1`.

**Release 1.0** is commit `223a706`, on the RTL frozen at commit `9e8617c`,
and it is **signed off** (runs/release_1.0.rst). From a fresh clone of
`223a706` with an empty build folder, `make signoff SIGNOFF_ARGS=--record
PASS_NAME="closing pass"` (the closing pass, runs/closing_pass.rst) built the
flow, the hand-off views, the sign-off run and the project's own checks
uninterrupted in 7 hours 10 minutes, exit status 0, and printed

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

(`record` is not applicable in a run that writes the record, and
runs/signoff.csv did not change). The release run on that build,
`signoff run signoff/majorca_spe.toml --release`, alone on the machine
(5,828 s), printed

    SIGNOFF PASS majorca_spe: 30 passed; not applicable: frozen, antenna,
    levels, faults

Nothing is on the pending list. The project's own checks (scan shift, clock
table, cell shares, outline, four-state reset) passed in the same make. Every
stage of the closing pass repeated the seventh pass's database byte for byte,
and its hand-off views equal the committed ones. Two further DRC draws
(seeds 2 and 3) on its GDS passed. What the release leaves open is listed
under What is open.

**Release 1.1** is commit `b300eb2` (tag `v1.1`), and it is **signed off**
(runs/release_1.1.rst). From a fresh clone with an empty build folder, `make
views` built the flow and the hand-off views, and `make signoff
SIGNOFF_ARGS=--release PASS_NAME="release pass"` then ran the release run
and the own checks, exit status 0. The release run printed

    SIGNOFF PASS majorca_spe: 30 passed; not applicable: frozen, antenna,
    levels, faults

Nothing is on the pending list. Every stage's database and every hand-off
view of that build equals the repair pass's byte for byte. Release 1.0 stays
at tag `v1.0`, and `git checkout v1.0` followed by `make signoff` builds it.
Release 1.1 adds what a fix after tape-out in metal and
vias alone needs: spare cells (floorplan description, Spare cells), a
`REVISION` register whose metal revision comes from tie-high and tie-low
pairs (interface description, Registers), and a metal-only ECO stage. It also
carries four repairs, three at the ports and one in the shift-mode
constraints (runs/port_repairs.rst), which change the RTL and the SDC, so the block is laid out again from
synthesis in the repair pass (runs/repair_pass.rst). On that layout a whole
sign-off run, `make signoff SIGNOFF_ARGS=--record PASS_NAME="repair pass"` on
the working checkout's build at commit `a7b5528`, printed

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

and the own checks passed; its figures are in runs/signoff.csv (commit
`30481c2`).

| item | state |
|---|---|
| west ports: either stream may lead the other by one whole block | done at `1c98f55`; a producer that sent one stream of a block whole before the other hung the engine; bench test `west_lead` failed before the repair and passes |
| 8x8 latency within 144 cycles behind any blocks, however the beats are paced | done at `1c98f55`; admission rests on the pipeline's state; worst 8x8 latency 131 cycles in bench test `latency_paced` (325 before); the interface states `95 + ADMIT_LIMIT`, so 144 holds for `ADMIT_LIMIT` 0 to 49; bench test `admission` checks the bound behind a waiting walk |
| no port takes or offers a beat in a cycle in which the logic behind it is in reset | done at `d2ea3ea`; each ready and valid output is gated by its domain's synchronized reset; bench test `reset_edges` failed before and passes; the interface names the edges (Resets) |
| shift mode times the registers behind the clock gates | done at `23ed9dc` in the constraints (scan flops' SE pins held, not the port); `scripts/shift_timing.tcl` checks it; shift figures on the repair pass's layout are in runs/repair_pass.rst |
| interface and specification gaps (block order of a 4:2:0 partition, template rule, error counts, valid withdrawn, neighbor-write waits, slower clocks) | done at `ef49d1e`, documents only |
| `REVISION` register (address 6), tie pairs kept through synthesis and fixed side by side | done; bench and model self-test pass |
| spare cells after global placement, off the chains and the clock tree | done; 228 groups, 2,964 cells, 342.4 um2 in the release 1.1 candidate pass; the floorplan check's spare rule passes |
| own checks with and without spares (scan shift, shift timing, clock table, cell shares, outline, picture) | done; self-test 42 of 42 |
| threshold swaps after the ECO stage (`make swap`) | done; setup swaps took the candidate pass from -1.8 to +6.3 ps at SS without rerouting; since `f9b26fa` the stage also swaps clock drivers' flavors while a clock's spread is over 78 ps (the candidate's clock table had 80.2 ps at SS against 80) |
| metal-only ECO stage (`make metal-eco`) and its sign-off configuration | run once on this block (the trial below); its configuration names used spares under `except` only for kept kinds that compare connections (`723c0c6`); it removes the whole wire of each changed net, so M1 to M7 change |
| trial ECO (revision 0x01 and a sticky drop flag, eco/trial/design.patch, eco/trial/trial.eco) | made on the candidate's final database (runs/metal_eco_trial.rst): 0 cells added, moved or resized, 16 nets rerouted; structure, bench, equiv, gatesim, slack and electrical pass; `frozen` failed on the old `except` list; routing, DRC and LVS not run. The patch and the ECO file apply to the RTL and the database of commit `723c0c6`, not to the repaired RTL, and are kept outside the build and CI |
| order of the derate lines in the SDC views | the views step sorts them (commit `bde400f`); the release pass's SDC views equal the repair pass's byte for byte, over two full builds |
| repair pass: the flow from synthesis on the repaired RTL (scripts of `156e05a`) | done to the views (runs/repair_pass.rst); setup +6.3 ps at SS and hold +4.1 ps at FF in `func`, `shift` timed with every register; own checks pass (clock table 53 ps of skew at SS, scan shift, cell shares, outline); its views and clock table are committed |
| repair pass: whole sign-off run with `--record` | done: SIGNOFF PASS, 29 passed, and the own checks pass (runs/repair_pass.rst, Whole sign-off run); runs/signoff.csv holds its figures. The markers that the cut run's routing check had listed on its first tiling were false markers at the check's tile edges, which the check leaves out: 0 violations |
| fresh-clone build, release run, tag `v1.1` | done: SIGNOFF PASS, 30 passed, at `b300eb2` (runs/release_1.1.rst) |
| `ERROR_COUNT`: an early end once for a paired block, never for a dropped one; two events in one cycle count two | done in the RTL at `3343946`; bench test `error_order` (360 orders of pairing, drop and early end) failed before the mend with 185 counts off and passes (runs/count_repair.rst) |
| release 1.2: the count repair laid out, signed off and its views committed | done: laid out (0 routing violations), views committed at `d33c0ba`, whole sign-off run SIGNOFF PASS, 29 passed, own checks pass (runs/count_repair.rst) |
| release 1.2: release run and tag | not made: the release run (`signoff run --release`, about 80 minutes) did not fit in the session after the whole run |

The committed views, views/clock_table.rst and runs/signoff.csv are the
count repair pass's.

The picture shows the floorplan of the count repair pass's final database
(runs/count_repair.rst): line buffers along the north edge, coefficient banks
at the west, the two template-store columns facing each other across the
45 um channel, and the 3,042 spare cells in green.

## Targets and results

The release 1.0 column is the closing pass at commit `223a706`
(runs/closing_pass.rst, and runs/signoff.csv at that commit), the build of release 1.0; the
release run on that build repeated it (runs/release_1.0.rst). The repaired
column is release 1.1, the repair pass (runs/repair_pass.rst), which the
release pass repeated byte for byte (runs/release_1.1.rst): the flow on the scripts
of commit `156e05a` and the whole sign-off run at commit `a7b5528` on its
build; the paced 8x8 latency, west lead and reset edges are the bench tests
at commit `67e4d4f`, which that run's bench also ran. The release 1.2
column is the count repair pass (runs/count_repair.rst): `make views` on
the RTL of `3343946` and the whole sign-off run at `d33c0ba` on its build,
with the own checks in the same make; its release run is not made. Timing
and power rest on the fake SRAMs' typical-only views and are estimates.

| target | limit | release 1.0 | release 1.1 | release 1.2 | source |
|---|---|---|---|---|---|
| block interval, sustained 8x8 blocks, eight candidates | at most 72 cycles | 44 cycles | 42 cycles | 42 cycles | `signoff run` (bench, goals) |
| sign latency after an 8x8 block's last coefficient beat | at most 144 cycles | 131 cycles | 127 cycles | 127 cycles | `signoff run` (bench, goals) |
| 8x8 latency behind any blocks, paced beats | at most 144 cycles | 325 cycles behind a 32x32 block paced one beat every 4 cycles (missed) | 131 cycles | 131 cycles | bench `latency_paced` |
| cycles per sample, worst uniform 4:2:0 partition | at most 1.25 | 1.22 | 1.22 | 1.22 | `signoff run` (bench, goals) |
| west streams, one whole block of lead either way | no hang | hung (missed) | pass | pass | bench `west_lead` |
| no transfer while the logic behind a port is in reset | no ready or valid in reset | ready high at E3 (missed) | pass | pass | bench `reset_edges` |
| bench, gate-level simulation, equivalence, rtl | all pass | pass | pass | pass; `error_order` added | `signoff run` (bench, gatesim, equiv, rtl) |
| four-state reset check | no unknown control output after reset | pass | pass | pass | `scripts/check_reset_x.sh` |
| mutants caught | 85% (26 of 30), 70% of control (14 of 20) | 29 of 30, 19 of 20 control; survivors 7 and 91 | 29 of 30, 19 of 20 control; survivors 8 and 91 | 29 of 30, 19 of 20 control; survivors 8 and 91 | `signoff run` (mutants) |
| coverage | 90% lines and branches | pass | pass | pass | `signoff run` (coverage) |
| synthesized cells | at most 144,000 (estimate about 48,000) | 129,798 on the ports netlist (17,405 um2) | 130,831 on the ports netlist; 130,846 in the flow's netlist (17,566 um2) | 132,905 on the ports netlist; 132,920 in the flow's netlist (17,800 um2) | `signoff run` (size), synthesis report |
| setup, extracted, `func` | 1.0 GHz at SS, TT and FF | +3.0 ps at SS, +143.6 at TT, +202.0 at FF | +6.3 ps at SS, +141.5 at TT, +199.1 at FF | +9.2 ps at SS, +126.2 at TT, +177.2 at FF | `signoff run` (slack) |
| setup, extracted, `shift` (100 MHz) | no negative slack | +6.44 ns, registers behind the clock gates untimed | +4.82 ns at SS, +5.20 at TT, +5.43 at FF, every register timed | +5.03 ns at SS, +5.41 at TT, +5.61 at FF | `signoff run` (slack) |
| hold, extracted, both modes | no negative slack | +3.0 ps at FF, +11.0 at TT, +13.4 at SS (`shift` without the gated registers) | +4.1 ps at FF, +11.7 at TT, +15.1 at SS in both modes | +5.1 ps at FF, +12.5 at TT, +17.4 at SS in both modes | `signoff run` (slack) |
| slew, capacitance | 320 ps, 23.0 fF | worst 276 ps and 13.5 fF at SS | worst 318.2 ps at SS, 19.1 fF at FF | worst 278.2 ps at SS, 16.4 fF at FF | `signoff run` (electrical) |
| clock slew, port skew | 60 ps at TT, 50 ps | 37.9 ps; 21.5 ps at SS | 35.7 ps; 22.3 ps at FF | 40.7 ps; 24.3 ps at FF | `signoff run` (clocks) |
| insertion delay, skew | 350 ps, 80 ps, SS and FF, both modes | insertion up to 303.8 ps at SS, skew 75.0 ps at SS and 58.5 at FF | insertion up to 305 ps at SS (u_hyp), skew 53 ps at SS and 46 at FF, SRAMs 11 ps early, both modes | insertion up to 302 ps at SS, skew 68.9 ps at SS and 57.2 at FF, SRAMs 14 ps early, both modes | `make clock-table` |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of instances | 3.9%; SLVT 12.0% | 3.8% (7,924 cells, 808.1 um2); SLVT 11.8% | 3.9% (8,215 cells, 836.7 um2); SLVT 13.9% | `scripts/cell_shares.tcl` |
| scan shift through 16 chains | every chain's length and inversion | all 16 shift | all 16 shift (1,298 or 1,299 flops, chain 15 86), 226 spare flops off the chains | all 16 shift (1,299 or 1,300 flops, chain 15 86), 234 spare flops off the chains | `scripts/scan_shift.py` |
| global-route overflow | none | none | none | none | flow log |
| detailed routing | no violation | 0 violations | 0 violations | 0 violations | `signoff run` (routing) |
| DRC, LVS | clean | pass on 143 of 714 windows in each of three draws | pass; DRC on 143 of 714 windows in each of three draws (default, seeds 2 and 3) | pass; DRC on 143 of 714 windows in each of three draws (default, seeds 2 and 3) | `signoff run` (drc, lvs) |
| static IR drop | 3% per rail | 2.79% VDD, 2.86% VSS | 2.79% VDD, 2.86% VSS (estimate) | 2.80% VDD, 2.86% VSS (estimate) | `signoff run` (ir) |
| power | - | 161.3 mW on the workload at TT (estimate) | 162.0 mW on the workload at TT (estimate) | 162.1 mW on the workload at TT (estimate) | `signoff run` (power) |
| outline | at most 68,228 um2, 1.6:1 at 54% utilization | 330.4 x 206.5 um; 53.8% | 330.4 x 206.5 um; 54.8% with spares, 54.2% without | 330.4 x 206.5 um; 54.9% with spares, 54.4% without | `scripts/outline.tcl` |
| hand-off views rebuilt equal | committed views equal a rebuild | pass | pass | pass | `signoff run` (rebuilt) |

## What is open

- Release 1.2's release run (`signoff run --release`) and its tag are not
  made; its layout is signed off by the whole sign-off run alone. Its
  margins: setup +9.2 ps at SS, hold +5.1 ps at FF, VSS drop 2.86% of 3%;
  DRC on its GDS was judged on three draws of 143 of the 714 windows
  (the default, seeds 2 and 3), which may overlap, and 298 of 61,063 compare points of its RTL comparison rest on
  20,000 random cycles. Its `error_order` test cuts blocks only after their
  last non-zero row (runs/count_repair.rst, Test).
- Both detailed routes of the count repair pass spent most of their time on
  36 to 39 violations on M6 and V5 that one-thread iterations cleared only
  slowly (1 h 46 min and 1 h 15 min, against 54 and 53 minutes for release
  1.1); where they lay and why was not examined.

Release 1.0 is signed off with nothing pending. These are its limits, which
the checks themselves state (runs/release_1.0.rst, Release run):

- The thin margins that the release met: setup +3.0 ps at SS, hold
  +3.0 ps at FF, VSS drop 2.86% of 3%, skew 75 of 80 ps; the stage and
  setting that holds each are in runs/seventh_pass.rst (the closing pass
  repeats that pass's databases).
- The architecture asks for double-width clock trunks on M5 and M6, which
  the kit's width tables do not allow; the trunks have the minimum width and
  double spacing (doc/clock_tree.rst).
- DRC was judged on three draws of 143 of the 714 windows, which may
  overlap; the rest of the die is unchecked. The kit has no antenna rules,
  so no antenna check was made. LVS traced metal to the cells' pins; the kit
  has no LVS deck, so no device was extracted.
- Equivalence and the RTL comparison hold `scan_en` at 0 and do not compare
  the scan outputs; 247 of 59,653 compare points of the RTL comparison rest
  on 20,000 random cycles, not on a proof.
- Timing, power and IR drop rest on the fake SRAMs' typical-only views and
  are estimates; power leaves out glitches, and the drop is static with
  ideal supplies on the M9 pins.
- Two mutants survive in the command's draw (7 in the neighbor fetch, 91 in
  the walk control); 29 of 30 and 19 of 20 control mutants were caught,
  against bars of 85% and 70%. runs/function.rst (Mutants and coverage)
  argues that neither changes any output; that is reasoning, not a proof.
- Nothing was run with two instances in a parent (doc/integration.rst, What
  was not run).

Release 1.1 is signed off with nothing pending. Beyond release 1.0's
limits above (but for its margins, mutant 7 and its compare points, which
release 1.1's replace):

- Release 1.1's thin margins: setup
  +6.3 ps at SS, hold +4.1 ps at FF, slew 318.2 of 320 ps at SS, VSS drop
  2.86% of 3%. DRC on that layout was judged on three draws of 143 of the
  714 windows (the default, seeds 2 and 3), which may overlap. 340 of 61,054 compare points of its RTL comparison rest on
  20,000 random cycles.
- The 8x8 latency bound of ``95 + ADMIT_LIMIT`` cycles is derived from the
  admission rule and checked by the bench and by scratch sweeps of random
  traffic (runs/port_repairs.rst), not proved. The west lead is tested at
  exactly one whole block.
- Mutant 8 of the repaired RTL's draw (a clock-gate enable of prediction
  skid slot 4) survives like release 1.0's mutant 7; runs/port_repairs.rst
  argues that it changes no output, which is reasoning, not a proof.
- The bench takes at most twelve runs, so `west_lead`, `latency_paced` and
  `reset_edges` share one run and `admission` runs after `latency`; the
  first failure in a run hides the tests after it.
- Hold at FF is +4.1 ps on the block alone; no flat timing of a parent was
  run, and a block's internal hold can read a few picoseconds worse there
  (doc/integration.rst, What was not run).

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
| `make place` | synthesis, floorplan, pins, grid, global placement with scan stitching, the spares stage and placement in build/flow |
| `make groute` | the clock tree, and global routing with hold repair |
| `make route` | detailed routing to iteration `ROUTE_END_ITER` (24), started only above the slack floors `ROUTE_SETUP_FLOOR_PS` and `ROUTE_HOLD_FLOOR_PS` |
| `make eco` | far-load mend, slew, setup and hold repair on extracted parasitics of the routed wires, then a detailed route of the whole design along the kept guides, up to three rounds while a slew or capacitance miss is left; `ROUTE_ECO=0` leaves it and the swaps out of the final database |
| `make swap` | threshold swaps on the ECO database's wires: while setup at SS is under +5 ps, the slowest cell of the worst path takes the next faster flavor of the same footprint, without rerouting; fails if hold is then missed |
| `make metal-eco METAL_ECO_START=DIR METAL_ECO_FILE=FILE` | a metal-only ECO on the final database in DIR (never rebuilt): the reconnections of FILE (eco/metal_eco.mk gives the format), the changed nets routed with every other wire held, and database, GDS, views and sign-off configuration in build/metal_eco; `make metal-eco-signoff` runs that configuration |
| `make signoff` | the whole flow to GDS and the hand-off views, then the full sign-off run (`SIGNOFF_ARGS=--record` to record its figures) and the project's own checks |
| `make views` | hand-off views in build/flow/views: LEF, Liberty at SS, TT and FF (a session each), SDC of both modes, netlist (also gzipped), SPEF, pin order and a link to the GDS; the small ones and the gzipped netlist are committed in views/ (views/README.rst) |
| `make clock-table` | insertion delay and skew per sink group at SS and FF in both modes on the views' extracted wires; writes views/clock_table.rst (`PASS_NAME` names the pass) and fails on a missed limit |
| `make picture` | the floorplan picture (scripts/floorplan_picture.py) from the final DEF: macros by role, cell density, M8/M9 straps |
| `bash scripts/check_reset_x.sh` | four-state reset check in Icarus |
| `make check-selftest` | each project check on a bad input that it must reject and a good one that it must pass |

CI (`bash .ci/run`) passed at `a0bd79d` from a fresh clone with an empty
HOME: 8 steps, 0 failed, 26 minutes. The later commits change documents,
the committed views, the layout picture, the pending list, the gzipped
netlist view and its rebuilt entry. CI passed at `7f69d2d` too (8 steps,
0 failed, 26 minutes), and at `223a706` (8 steps, 0 failed, 31 minutes), and at `472b7df`
(8 steps, 0 failed, 25 minutes). The release commit is `223a706` (tag
`v1.0`); the commits after it change documents and run records only. CI
passed at `ed1167d`, the release record's commit (8 steps, 0 failed, 33
minutes), from a clone in a folder with no locked limits beside it, so its
lock step printed `LOCK N/A` and compared nothing; `signoff lock` in the
working checkout prints `LOCK PASS`. On the release 1.1 work, CI passed at
`ef33a47` from a fresh clone with an empty HOME (8 steps, 0 failed, 32
minutes, lock compared and passed); its flow step ran the new spares stage
and the floorplan check with the spare rule. On the repaired RTL, CI passed
at `156e05a` from a fresh clone with an empty HOME (8 steps, 0 failed, 25
minutes, lock compared and passed, self-test 42 of 42, spares within 31.9 um
of every cell on its placement); at `066eba9` its floorplan check had failed
on a spare 40.0 um from two cells alone in a tile, which the spares stage
now covers. CI passed again at `ba110ee`, whose commits since `156e05a` change
only documents, run records and runs/signoff.csv, from a fresh clone with
an empty HOME (8 steps, 0 failed, 32 minutes, lock compared and passed,
self-test 42 of 42). On the mended `ERROR_COUNT` RTL, CI passed at
`3343946` from a fresh clone with an empty HOME (8 steps, 0 failed, 29
minutes, lock compared and passed, self-test 42 of 42); the commits after it
change the committed views, the clock table, runs/signoff.csv, the layout
picture, documents and run records only, and CI was not run on them.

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
| scripts/ | project checks (floorplan, reset, scan, shift timing, clock table, cell shares, outline) and their self-test |
| doc/ | specification, interface, units, floorplan, clock tree, integration notes, design review |
| runs/ | run records, the table of runs, the sign-off record (signoff.csv) and the layout picture |
| views/ | hand-off views of the last routed pass (generated by `make views`) and its clock table (`make clock-table`) |
