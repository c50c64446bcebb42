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

The sign-off run (``-j 12``) started in the same make at 20:58. ``rebuilt`` passed, 8 of 8,
one second in.

DRC on further draws
--------------------

Two further draws of windows started on this pass's GDS at 20:58 and 20:59, each with its own
``--out`` and at the lowest scheduling priority, beside the sign-off run: ``--only drc --seed 2
-j 2`` and ``--only drc --seed 3 -j 2``.

Release run
-----------

``signoff run signoff/majorca_spe.toml --release -j 4 --out build/signoff/release`` started on
this pass's build folder at 21:06, once the views existed, beside the make's sign-off run at the
lowest scheduling priority; a watchdog stops it, and not the make, if the machine's free memory
falls under 5 GB.
