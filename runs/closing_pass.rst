Closing pass
============

The closing pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="closing
pass"`` from a fresh clone of commit 223a706, on the frozen RTL of 9e8617c, with an empty
build folder, started at 15:38. It is the done condition of the closure work: one
uninterrupted make from synthesis to the sign-off verdict and the project's own checks, whose
hand-off views are compared with the committed ones, the seventh pass's (runs/seventh_pass.rst).

The flow's inputs at 223a706 are those of the seventh pass at a0bd79d: the commits between
change documents, the committed views, the gzipped netlist's rule in the Makefile's views
target and its ``rebuilt`` entry, and the pending list (removed). Every stage runs at a pinned
thread count (six for the flow's OpenROAD stages).

A CI run (``bash .ci/run``) at 223a706, from a fresh clone with an empty HOME, ran beside the
pass's synthesis and global placement (15:38 to about 16:10): 8 steps, 0 failed.

Flow
----

==================  ========  ===========================================================
stage               ended     database against the seventh pass's
==================  ========  ===========================================================
synthesis           15:48     netlist byte for byte equal (129,813 cells)
floorplan, pins     15:49     equal
grid                15:51     equal
global placement    16:45     equal
placement           16:58     equal
clock tree          17:15     equal
global route        17:43     equal
detailed route      18:40     equal
ECO, round 1 start  18:48     database before the reroute equal
==================  ========  ===========================================================

The seventh pass took its stages up to the detailed route from the sixth pass's build folder,
so every database up to the detailed route is also the sixth pass's, and the slack, hold and
overflow of those stages are the figures of runs/sixth_pass.rst: placement -1.8 ps, clock
tree +9.4 ps and +8.0 ps hold at FF, second global route -21.8 ps with no overflow, detailed
route -16.2 ps on the stage's own extraction with 0 router violations.

ECO
---

The ECO stage started at 18:40 on the routed database and repeated the seventh pass's:

- Round 1 read the routed wires (-16.2 ps setup at SS, +2.2 ps hold at FF on the stage's own
  extraction). Its mend, electrical, setup and hold repair changed 399 cells and the pins of
  1,037 nets, as in the seventh pass, and its database before the reroute
  (``pre_route_1.odb``, 18:48) was byte for byte the seventh pass's. The reroute of the whole
  design along the kept guides took 59 minutes (18:48 to 19:47; 49 in the seventh pass) through
  43,178, 5,333, 3,606, 110, 8 and 0 violations, the seventh pass's counts, at a peak of
  28.5 GB. The routed database (``routed_1.odb``) was byte for byte the seventh pass's; the
  patched SPEF differed from it only in its header's date. The round ended at +7.7 ps setup
  at SS and +4.7 ps hold at FF with four pins over the slew limit.
- Round 2 found the seven nets of the seventh pass over 272 ps (the tie-low net, left, and six
  that got a BUFx6f halfway), changed 37 cells and the pins of 73 nets, and wrote the seventh
  pass's database before its reroute (``pre_route_2.odb``, 19:52, byte for byte equal).
  Its reroute took 54 minutes (19:52 to 20:46; 44 in the seventh pass) through 43,267,
  5,507, 3,767, 116, 6 and 0 violations, the seventh pass's counts, at a peak of 30.7 GB, and
  left no pin over the slew or capacitance limit, with +3.0 ps setup at SS and +8.0 ps hold at
  FF on the stage's own extraction, so the loop ended after two rounds.

The ECO took 2 hours 6 minutes (18:40 to 20:46). Its final database (``routed_2.odb``) and
the final stage's database, DEF and netlist (20:50) are byte for byte the seventh pass's. The
GDS (20:50) differs from the seventh pass's in 1,386 bytes, all in the date fields of its
231 library and structure headers: with those fields left out, the two streams are equal
(a record-by-record comparison that drops the dates of the BGNLIB and BGNSTR records, run by
hand and not committed).

Views
-----

``make views`` wrote the hand-off views from 20:51 to 20:58. Each committed view (LEF, Liberty
at SS, TT and FF, SDC of both modes, pin order, gzipped netlist) was compared with the built
one by ``cmp`` and is byte for byte equal: the flow repeats from a fresh clone to its views.

Sign-off run
------------

The sign-off run (``-j 12``) started in the same make at 20:58 and ended at about 22:35
(routing, its last group, at 5,810 s). It printed::

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every group passes: lock, rebuilt (8 of 8, the committed views equal to the built ones), size,
structure, bench, design, coverage, equiv, grid, mutants, gatesim, rtl, drc (1,317 s, 143 of 714
windows), lvs, crossings, power, placement, macros, ir, electrical, parasitics, slack, corners,
exceptions, constrained, clocks, sdc, routing and goals (4 of 4). ``record`` is not applicable
in a run that writes the record: its 16 figures were written to runs/signoff.csv, which did not
change. Every item of the report reads as the seventh pass's, but for the build paths it names
and ``rebuilt``, which compared the seventh pass's views with the sixth pass's and now finds
them equal; the figures of report.json are the seventh pass's to the last digit, but for
the bench's RTL simulation time (3.9 s against 3.2 s) (runs/seventh_pass.rst, Sign-off run): setup +3.0 ps at SS, +143.6 ps at TT and +202.0 ps at FF in ``func``, +6.44 ns
in ``shift``; hold +13.4, +11.0 and +3.0 ps at SS, TT and FF; worst slew 276 ps at SS; port
skew 21.5, 21.6 and 22.9 ps; clock slew 37.9 ps; static drop 2.79% VDD and 2.86% VSS; power
161.3 mW at TT (an estimate); 142,534 placed cells, 20,612.9 um2; wire 1.134 m.
Timing and power figures rest on the typical-only SRAM views and are estimates.

Own checks
----------

The project's own checks ran after the sign-off run in the same make (about 22:36 to 22:48)
and all passed:

- scan shift (``scripts/scan_shift.py``) on the final netlist: all 16 chains shift, with the
  expected length and polarity (1,270 or 1,271 flops on ``clk``, 86 on ``ring_clk``), in
  1,471 cycles; the chain file of this pass's scan stitching equals the seventh pass's;
- clock table (``make clock-table``) on the final database with the views' SPEF, SS and FF
  in both modes: all 64 limit checks met, every figure as in the seventh pass's table
  (``clk`` insertion up to 303.8 ps at SS, skew 75.0 ps at SS and 58.5 ps at FF, the SRAM
  clock pins 17.3 ps ahead of the flops' mean at SS); views/clock_table.rst differs from the
  seventh pass's only in its header (pass, commit, file dates);
- cell shares: SLVT 17,047 of 142,534 instances, 12.0% (limit 32%); hold buffers 7,805 cells,
  795.8 um2, 3.9% of cell area (limit 10%);
- outline: die 330.4 x 206.5 um (68,227.6 um2), 1.600:1, core at 53.8%;
- four-state reset check: RESET X CHECK PASS.

No own check reported a failure and make printed no error: the make ended with status 0
at about 22:48, 7 hours 10 minutes after it started.

DRC on further draws
--------------------

Two further draws of windows ran on this pass's GDS beside the sign-off run, each with its own
``--out`` and at the lowest scheduling priority: ``--only drc --seed 2 -j 2`` (20:58 to 21:59,
3,737 s) and ``--only drc --seed 3 -j 2`` (20:59 to 21:59, 3,674 s). Both passed, 3 of 3 items
on 143 of the 714 windows each; 99,184 and 98,189 markers lay in the rules that the command
does not judge. With the default draw of the make's run, three draws of 143 windows passed;
the draws may overlap, and the overlap was not counted, so between 143 and 429 of the 714
windows were checked.

Release run
-----------

``signoff run signoff/majorca_spe.toml --release -j 4 --out build/signoff/release`` started on
this pass's build folder at 21:06, once the views existed, beside the make's sign-off run at the
lowest scheduling priority, under a watchdog that stops it, and not the make, if the machine's
free memory falls under 5 GB. At 21:19 the free memory fell to 4.8 GB and the watchdog stopped
it, after lock, rebuilt, design, size, structure, bench, equiv, placement, crossings and
coverage had passed. It is not a release verdict. The release run was made again on this build alone,
from 23:39 to 01:16, and printed SIGNOFF PASS (runs/release_1.0.rst).

Not in this pass
----------------

- The release run (``signoff run --release``) on this build, which the watchdog stopped; it
  was made later on this build alone (runs/release_1.0.rst).
- The antenna check: the kit has no antenna rules, so the command reports it not applicable.
- DRC beyond the three draws of 143 windows each.
- CI at the commits after 472b7df (CI passed at 472b7df: 8 steps, 0 failed), which change the
  README only.
