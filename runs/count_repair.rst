Error count repair
==================

Release 1.1's intake counted the early end of a coefficient block into
``ERROR_COUNT`` in the cycle in which the next first beat reached the head of
its skid, whatever became of the block, and ORed that event with the illegal
header of a block at its pairing into one registered bit. The interface
description (Coefficient beats; Matching the two streams) counts an early end
once for a block that is paired and never for a dropped one, and an illegal
header once at the pairing. So a block cut short and then dropped, or dropped
while its beats were still written, added one, and a block with an illegal
header whose pairing fell in the cycle of its early end added one where two
are due. Release 1.0's intake started a block only together with its first
prediction beat, counted the illegal header then and so counted both cases
as documented; the repair of release 1.1 that lets either west stream lead
by a whole block (run record Port repairs) brought the defect in.

The repair (commit ``3343946``) keeps the early end of a block that is not
yet paired in a flag until the pairing, where it counts beside the illegal
header, forgets it when the block is dropped, and counts an early end of a
block that is already paired at once; the intake's event is a count of 0 to
2, and the register file adds the four event bits with a three-bit step. The
layout is new, so the release byte of ``REVISION`` steps to 0x12 (interface
description, Registers).

Test
----

The bench test ``error_order`` (commit ``807e956``) runs after ``counters``
in the seventh bench run. Its case, ``error_order`` (model/gen_cases.py),
holds five 16x16 blocks whose coefficients lie in their first 2 to 6 rows,
each followed by an 8x8 block whose tag is one later, so that a 16x16 block
cut after those rows by the 8x8 block's first beat gives its own word. For
each block it sends the rows, then the 8x8 block back to back; the 16x16
block has a legal or an illegal component and is paired, or dropped when
only the 8x8 block's prediction beat is offered. The prediction beats come
0 to 16 cycles after the 16x16 block's first coefficient beat is taken, or
once the 8x8 block's first coefficient beat is taken: 360 orders, with
``ERROR_COUNT`` read after each and ``DROP_COUNT`` after each sweep of 18.
Every block has its neighbors unavailable, so an illegal component leaves its
word unchanged and every sign word is checked.

==========================================  =====================================================
run                                         result
==========================================  =====================================================
``signoff run --only design,bench`` in a    bench FAIL, 15 of 16, printing 360 orders and 185
worktree of ``807e956`` (release 1.1's      counts off. 180 dropped blocks (every sweep with
RTL with the test)                          the 16x16 block dropped, legal or illegal) add one;
                                            5 paired blocks with an illegal component add one
                                            where two are due, one in each sweep, at
                                            d = rows - 2, where the pairing falls in the cycle
                                            of the early end
``gatesim`` of ``signoff run --only``       the three runs on the flow's final netlist, still
``size,gatesim`` while the new layout ran   release 1.1's, fail: ``error_order`` with the same
                                            185 counts off, and ``ring`` and ``reset_ring`` on
                                            ``REVISION`` reading 0x0000_1100; the 21 items on
                                            the new ports netlist pass
``signoff run --only design,bench`` at      PASS, 16 of 16; ``error_order`` prints 360 orders,
``3343946``                                 0 counts off
CI (``bash .ci/run``) at ``3343946`` from   8 steps, 0 failed, 29 minutes (1,747 s), lock
a fresh clone with an empty HOME            compared and passed, self-test 42 of 42
==========================================  =====================================================

The first scratch run of the test, with ``counters`` before it, failed on its
first block: ``core_drain`` judges a missing word by the time since the last
word, and the counters test sends none for 134,000 cycles. The test waits
for its words itself.

The case cuts blocks only after their last non-zero row, so that the model
gives each cut block's word; it does not cut a 16x16 block with non-zero
coefficients still to come. The sweep of 18 prediction times covers the
pairing before, in and after the cycle of the early end for every cut from 2
to 6 rows; the coincidence fell at d = rows - 2 on this bench. The
prediction side was not changed: its early end is counted when a paired
block is issued to the fetch, so a dropped prediction block adds nothing, and
its event has a bit of its own.

On the same RTL, ``signoff run --only coverage,mutants,rtl,structure,crossings
-j 3`` passed coverage, mutants (survivors 8 and 91, as before), structure and
crossings; its ``rtl`` group compared against release 1.1's final netlist,
which the flow had not yet replaced, and is not a result.

Count repair pass
-----------------

The count repair pass lays the block out again from synthesis on the mended
RTL: ``make views`` in the working checkout, started at 16:26 on the RTL of
``3343946`` (the flow's scripts and settings are release 1.1's, unchanged),
at six threads, with the router's twelve. The sign-off run of the bench and
the CI run shared the machine with it until 17:15.

==============  =========================================================================
stage           result
==============  =========================================================================
synthesis       132,920 cells, 17,800 um2 (flow netlist); release 1.1 had 130,846 and
                17,566 um2 from the same scripts
global place    51.8% utilization
spares          234 groups of 13 cells, 351.4 um2
placement       52.9% utilization, setup -7.6 ps at SS (placement estimates)
clock tree      setup +2.9 ps at SS, hold +13.8 ps at SS and +8.3 ps at FF
global route    no overflow; setup -33.3 ps (TNS -2.5 ns) at SS, hold +5.0 ps at FF
detailed route  0 violations after 17 iterations, 1 h 46 min. Iterations 0 to 4 took
                the violations from 41,598 to 62 in 40 minutes at twelve threads; from
                there 38 to 39 violations, on M6 (shorts, spacing, end-of-line) and V5
                with two shorts on M4, stayed through iterations 5 to 7, each of which
                ran 10 to 19 minutes on one thread, until the stubborn-tile iterations
                cleared them (19 after iteration 8, 0 after iteration 16). Release 1.1's
                route ended in 54 minutes with 0 after its ninth iteration.
ECO             extracted before it: setup -26.5 ps (TNS -0.17 ns) at SS, hold +3.2 ps at
                FF; round 1 added, resized or moved 340 cells and changed the pins of
                805 nets, then routed all 146,230 signal wires again along the guides:
                0 violations after 14 iterations, 1 h 15 min, with the same slow
                single-thread iterations (36 violations after iteration 5, 13 minutes);
                then setup -2.8 ps (TNS -2.8 ps) at SS, hold +5.1 ps at FF, no slew or
                capacitance miss, so no second round
swap            4 threshold swaps took setup at SS from -2.8 to +6.1 ps; the clock spread
                was 68.9 ps at SS and 57.2 ps at FF, under the 78 ps target, so no clock
                driver was swapped
final, views    written by 21:33, one corner a session
==============  =========================================================================

``make views`` ran from 16:26 to 21:33 (5 h 7 min); release 1.1's release pass
took 3 h 31 min for the same stages, and the difference is the two detailed
routes (1 h 46 min and 1 h 15 min here, 54 and 53 minutes there). The slow
iterations were not looked into: the router's report is written only at
its end, when nothing was left to show where the last violations had been.

The abstract and the pin order that the views stage wrote equal release
1.1's byte for byte: the outline, the pins and the obstructions did not
change. The Liberty files, both SDC files and the netlist are new and are
committed (commit ``d33c0ba``). The floorplan picture (runs/floorplan.png)
is this pass's: 3,042 spare cells in 234 groups.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS="--release --record"`` was refused at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``) and stopped before the own checks had run; ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13 PASS_NAME="count repair pass"``
then started at 21:34 on this build at commit ``d33c0ba``; only the
floorplan picture's step (one minute) shared the machine with it. The sign-off command ended at 22:55 (4,791 s) and printed::

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

and wrote runs/signoff.csv (commit ``9908c97``). The own checks in the same
make then passed, exit status 0 at 23:07: scan shift (all 16 chains shift in
1,500 cycles, 234 spare flops off the chains), clock table (all 64 limit
checks met, views/clock_table.rst written), cell shares (SLVT 13.9% of
instances, hold buffers 3.9% of cell area), outline (54.9% utilization with
spares, 54.4% without, 1.600:1) and the four-state reset check.

=================================  ============================================================
figure                             count repair pass (release 1.1's repair pass in brackets)
=================================  ============================================================
setup, ``func``                    +9.2 ps at SS, +126.2 at TT, +177.2 at FF (+6.3, +141.5,
                                   +199.1); worst at SS u_hyp.u_tree.twin_lane[146] to
                                   twin_quad[56]
setup, ``shift``                   +5.03 ns at SS, +5.41 at TT, +5.61 at FF (+4.82, +5.20,
                                   +5.43)
hold, both modes                   +17.4 ps at SS, +12.5 at TT, +5.1 at FF (+15.1, +11.7,
                                   +4.1); worst at FF nbr_ready_q to
                                   u_fetch.g_line[0].u_line.addr[0] (SI)
slew, capacitance                  worst 278.2 ps at SS, 16.4 fF at FF (318.2 ps, 19.1 fF)
clock slew, port skew              40.7 ps at TT, 24.3 ps at FF (35.7, 22.3)
skew, clock table                  68.9 ps at SS, 57.2 at FF (53, 46); SRAM pins 14.4 ps ahead
                                   of the flops' mean at SS
static IR drop                     2.80% VDD, 2.86% VSS (20.0 mV) at u_fetch.u_left.u_macro
                                   (2.79%, 2.86%)
power                              162.1 mW on the workload at TT (162.0)
cells                              132,905 synthesized (130,831); 148,017 placed, 21,330.6 um2,
                                   54.90% (147,453, 21,226.8 um2, 54.75%)
wire                               1.140 m, 1,575,574 vias (1.128 m)
timed endpoints                    82,976 (82,964); 19,573 registers (19,570)
mutants                            29 of 30, 19 of 20 control; survivors 8 and 91, as before;
                                   14 and 32 set aside by the command's rule
RTL comparison                     298 of 61,063 compare points on 20,000 random cycles (340 of
                                   61,054)
DRC                                143 of 714 windows in each of three draws (default, seeds 2
                                   and 3) passed
=================================  ============================================================

Timing and power rest on the SRAMs' typical-only views and are estimates.
The release run (``signoff run --release``, which compares these figures
with the record) was not made in this session: the whole sign-off run ended
at 23:07, and a release run takes about 80 minutes.

Two further DRC draws on this GDS, ``signoff run --only drc --seed 2`` and
``--seed 3`` (``-j 6`` each, side by side, 23:10 to 23:28), passed: 3 of 3
items each, 1,088 s and 1,093 s, with 98,845 and 98,792 markers in the rules
that stock blocks break too, which the check does not judge.
