Seventh pass
============

The seventh pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="seventh
pass"`` at commit a0bd79d, on the frozen RTL of 9e8617c, started at 07:16. Its purpose is
the hand-off views of the final flow: ``rebuilt`` passes only when the committed views come
from an earlier pass of the same flow (runs/sixth_pass.rst), so the closing pass, a fresh
clone with an empty build folder, is run on the views that this pass writes.

It is not a fresh-clone pass. Its build folder started with the sixth pass's stages from
synthesis to the detailed route, copied from that pass's build folder: the inputs of
those stages (RTL, constraints and every flow script but the ECO's) are the same at
6648a0d and a0bd79d, their content stamps matched, and make ran again from the ECO stage
on. The figures up to the detailed route are therefore the sixth pass's, which repeated
the fifth pass's to the tenth of a ps. Against the sixth pass its inputs differ in:

- the ECO's far-load mend leaves a net driven by a tie cell (9e532ed): the tie-low net of 68
  SRAM pins reads 888 to 897 ps at its loads on the flow's extraction, and neither the flow's
  nor the sign-off's slew count includes a constant net;
- the mend puts a buffer halfway to the far loads, instead of resizing the driver, where the
  wire alone adds over 212 ps (b28e621); no net of this pass met that rule in round 1;
- signoff/pending holds rebuilt alone (a0bd79d).

Flow
----

=====================  ==========  ===========  ===========  ========  ==================================
stage                  WNS (ps)    TNS (ns)     hold (ps)    overflow  other
=====================  ==========  ===========  ===========  ========  ==================================
synthesis              -           -            -            -         129,813 cells (sixth pass)
placement              -1.8        -0.002       -            -         51.9% utilization (sixth pass)
clock tree             +9.4        0            +8.0 (FF)    -         7,404 hold buffers (sixth pass)
global route, second   -21.8       -2.15        +7.2 (FF)    0         186 hold buffers (sixth pass)
detailed route         -16.2       -0.10        +2.2 (FF)    -         0 violations (sixth pass)
ECO round 1, rerouted  +7.7        0            +4.7 (FF)    -         0 violations, 4 slew pins
ECO round 2, rerouted  +3.0        0            +8.0 (FF)    -         0 violations, 0 slew pins
=====================  ==========  ===========  ===========  ========  ==================================

Slack after the detailed route and after each ECO round is on the stage's own extraction.

ECO round 1 read the routed wires of the detailed route, on which 45 nets had input pins
over 272 ps. The mend left the tie-low net, resized 41 drivers (as in the sixth pass: SDFHx1
and SDFHx2 load value and lane entry registers of ``u_hyp.u_lanes`` to SDFHx4, BUFx2 and BUFx3
placement repair buffers to BUFx6f) and put a BUFx6f halfway on three long-wire buffers' nets.
The electrical repair then found 25 nets over its margin, and after setup and hold repair
14. The round changed 399 cells and the pins of 1,037 nets. The reroute of the whole design
along the kept guides took 49 minutes (43,178, 5,333, 3,606, 110, 8, 0 violations) at a peak
of 27.9 GB, and ended at +7.7 ps setup at SS and +4.7 ps hold at FF with four pins over the
slew limit.

Round 2 found seven nets over 272 ps: the tie-low net (left), four of the BUFx6f drivers that
round 1 had resized (295 to 339 ps at loads 50 to 69 ps from the driver), a lane entry
register's SDFHx4 (285 ps) and a BUFx10 with 17 loads (281 ps); each of the six got a
BUFx6f halfway, the electrical repair inserted one buffer, and hold repair three.
The round changed 37 cells and the pins of 73 nets; its reroute took 44 minutes (43,267, 5,507,
3,767, 116, 6, 0 violations) at a peak of 30.9 GB and left no pin over the slew or
capacitance limit, with setup at +3.0 ps at SS and hold at +8.0 ps at FF, so the loop ended
after two rounds. The ECO took 1 hour 54 minutes (07:16 to 09:10, against 2 hours 42
minutes and three rounds in the sixth pass); the final stage and the GDS were written at
09:12.

Sign-off run
------------

The sign-off run (``-j 12``) started in the same make at 09:20, after the views, and ended
at 11:17 (6,643 s). It printed::

    SIGNOFF OPEN majorca_spe (not signed off): 28 passed; open: rebuilt; not applicable:
    frozen, antenna, levels, faults, record

Every group but ``rebuilt`` passes: lock, size, bench, structure, design, placement, equiv,
coverage, crossings, mutants, grid, gatesim, lvs (658 s), drc (1,101 s, 143 of 714
windows), rtl (1,134 s), macros, power, parasitics, electrical (13 of 13), slack (36 of 36),
corners, ir (5,297 s), routing (5,456 s), exceptions, constrained, clocks (16 of 16), sdc
and goals (4 of 4). ``rebuilt`` compared the views just built with the committed ones, the
sixth pass's, and found the Liberty files alone different (2,204 entries at SS, 2,067 at
TT, 1,936 at FF; the clock port's capacitance 15.36 against 14.84 fF at SS); it is open,
not failed, because signoff/pending lists it. This pass's views were committed in c229741,
before its sign-off run ended.

==============================  ==================================================================
figure                          this pass (report of the sign-off run)
==============================  ==================================================================
setup, ``func``                 +3.0 ps at SS (``u_mac.acc[13][0]`` to ``u_mac.r_store[33][7]``),
                                +143.6 ps at TT, +202.0 ps at FF
setup, ``shift``                +6.44 ns at SS, +6.61 at TT, +6.70 at FF
hold, both modes                +13.4 ps at SS, +11.0 at TT, +3.0 at FF (``coef_data[97]`` to
                                ``u_intake``)
slew, worst pin                 276 ps at SS (``wire18809/A``), 252 at TT, 254 at FF; limit 320
capacitance, worst pin          13.5 fF at SS, 15.5 at FF; limit 23.0
port skew, ``clk``              21.5 ps at SS, 21.6 at TT, 22.9 at FF; limit 50
clock slew                      37.9 ps at TT; limit 60
static IR drop                  2.79% VDD, 2.86% VSS (20.0 mV), at ``u_fetch.u_left.u_macro``
power                           161.3 mW on the workload at TT (116.4 mW of it the SRAMs' stated
                                power; an estimate)
cells and area                  142,534 placed cells, 20,612.9 um2, 53.8% of the core;
                                129,798 synthesized cells on the ports netlist
wire                            1.134 m, 1,552,295 vias, 0 router violations
==============================  ==================================================================

Timing and power figures rest on the typical-only SRAM views and are estimates. The figures
that the run records are in runs/signoff.csv.

Own checks
----------

The project's own checks ran after the sign-off run in the same make (11:17 to 11:31) and
all passed:

- scan shift (``scripts/scan_shift.py``) on the final netlist: all 16 chains shift, with the
  expected length and polarity (1,270 or 1,271 flops on ``clk``, 86 on ``ring_clk``), in
  1,471 cycles;
- clock table (``make clock-table``) on the final database with the views' SPEF, SS and FF
  in both modes: all 64 limit checks met; ``clk`` insertion up to 303.8 ps at SS (``u_hyp``),
  skew 75.0 ps at SS and 58.5 ps at FF, the SRAM clock pins 17.3 ps ahead of the flops'
  mean at SS; ``ring_clk`` skew 23.4 ps at SS (views/clock_table.rst);
- cell shares: SLVT 12.0% of instances (limit 32%), hold buffers 7,805 cells, 795.8 um2,
  3.9% of cell area (limit 10%);
- outline: die 330.4 x 206.5 um (68,227.6 um2), 1.600:1, core at 53.8%;
- four-state reset check: RESET X CHECK PASS.

The make ended with status 0.

DRC on further draws
--------------------

Two further draws of windows ran on this pass's GDS beside the sign-off run, each with its
own ``--out``: ``--only drc --seed 3 -j 2`` (09:26 to 10:20, 3,273 s) and ``--only drc
--seed 2 -j 2`` (10:26 to 11:20, 3,229 s). Both passed, 3 of 3 items on 143 of the 714
windows each. With the default draw of the make's run, three draws of 143 windows passed;
the draws may overlap, and the overlap was not counted, so between 143 and 429 of the 714
windows were checked.

Thin margins
------------

================  ===========  ==============================================================================================
figure            margin       held by
================  ===========  ==============================================================================================
setup, SS, func   +3.0 ps      ECO setup repair with a 20 ps margin (flow/eco.tcl); round 2's reroute took it from +7.7 to +3.0
hold, FF          +3.0 ps      ECO hold repair with a 10 ps margin and HB delay cells; the flow's extraction read +8.0 ps
static drop, VSS  2.86% of 3%  M7 straps every 5.4 um and the M8/M9 mesh (flow/pdn.tcl), worst at the register file
skew, SS          75 of 80 ps  clock gate taps and the gated branches' delay buffers (flow/cts.tcl)
port skew, clk    23 of 50 ps  port registers on balanced leaves of the tree (flow/cts.tcl)
slew, SS          276 of 320   the ECO's far-load mend at 272 ps and the electrical repair's 20% margin (flow/eco.tcl)
================  ===========  ==============================================================================================

Release bars, trial on this build
---------------------------------

With the checkout moved to 621c66d (this pass's views committed, signoff/pending removed; the
flow's inputs unchanged), ``signoff run signoff/majorca_spe.toml --release -j 8 --out
build/signoff/release_trial`` ran on this pass's build folder from about 11:41 to 13:15
(5,782 s) and printed::

    SIGNOFF PASS majorca_spe: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed (7 of 7) on the committed views, and ``record`` (18 of 18) on
runs/signoff.csv. This is a trial of the release bars, not the release: the build is not
from a fresh clone with an empty build folder, and its stages up to the detailed route are
the sixth pass's. Later, ``rebuilt`` passed with the gzipped netlist added (8 of 8,
``--only rebuilt``), and failed on a changed copy of it.

Repeat of the ECO
-----------------

To see whether the ECO repeats, ``make views`` ran at c229741 in a third build folder holding
the sixth pass's stages up to the detailed route. Round 1's database before its reroute
(``pre_route_1.odb``) was byte for byte this pass's, and so was the mend's list; the SPEF
differed only in its date line. The run was then stopped by the machine's out-of-memory
killer in round 1's reroute (27.8 GB), beside the release trial, so the rebuilt views were
not compared. Whether the reroute and the views repeat is shown only by the closing pass.

Not in this pass
----------------

- The done condition of the closure work: this pass took its stages up to the detailed route
  from the sixth pass's build folder, so it is not a run from a fresh clone with an empty
  build folder, and its verdict is OPEN on ``rebuilt``.
- ``rebuilt`` on views from an earlier pass of the same flow: the committed views are now
  this pass's (c229741), and a pass of the same flow from a fresh clone compares against them.
- The release run (``signoff run --release``) on a fresh-clone build; the trial above ran
  on this pass's build.
- CI at the commits after a0bd79d: a run at 7f69d2d was started at the end of the session.
