Release 1.1
===========

Release 1.1 of Majorca-SPE is commit ``b300eb2`` (tag ``v1.1``). It carries the
spare cells, the ``REVISION`` register and the metal-only ECO stage of release
1.1, and the four port and constraint repairs (run record Port repairs), laid
out again from synthesis. Its build is a fresh clone of ``b300eb2`` with an
empty build folder (the release pass): ``make views`` built the flow and the
hand-off views, and ``make signoff SIGNOFF_ARGS=--release`` then ran the release
run (``signoff run --release``) and the project's own checks. The release run
printed SIGNOFF PASS, and nothing is on the pending list (signoff/ holds no
pending file at ``b300eb2``).

The clone started at commit ``a7b5528``; the commits up to ``b300eb2`` change
documents, run records and runs/signoff.csv only, and were pulled into the clone
before the release run. No file that the flow reads as a design input changed.

Verdict lines
-------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=9 PASS_NAME="repair pass"`` in
the working checkout at ``a7b5528``, on the repair pass's build (run record
Repair pass, Whole sign-off run; it wrote runs/signoff.csv)::

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 PASS_NAME="release pass"``
in the fresh clone at ``b300eb2``, on the release pass's build::

    SIGNOFF PASS majorca_spe: 30 passed; not applicable: frozen, antenna,
    levels, faults

and the own checks passed; the make's exit status was 0.

Run times
---------

=====================================  =====================  ==========================
step                                   started, ended (UTC)   time
=====================================  =====================  ==========================
CI (``bash .ci/run``) at ``ba110ee``   2026-12-26 11:36       32 minutes, 8 steps,
                                                              0 failed
``make views``: synthesis to views     09:53 to 13:24         3 h 31 min (``-threads 6``)
``make signoff``: ports netlist        13:32 to 13:33         1 min
``make signoff``: release run          13:33 to 14:55         4,900 s (``-j 12``)
``make signoff``: own checks           14:55 to 15:08         13 min
``make signoff``, whole                13:32 to 15:08         1 h 36 min, exit status 0
=====================================  =====================  ==========================

The flow shared the machine with the repair pass's sign-off run (until 11:30),
CI (11:36 to 12:08) and two DRC draws (11:38 to 13:05). The release run and the own
checks were the only jobs on the machine.

Repeat of the repair pass
-------------------------

Each stage's database of the release pass equals the repair pass's byte for
byte: synthesis netlist, floorplan, pins, grid, global placement, spares,
placement, clock tree, global route, detailed route, ECO, swaps and the final
database, and the ports netlist. The GDS differs only in its date records. The
hand-off views (abstract, the three Liberty files, both SDC files, pin order and
the gzipped netlist) equal the committed ones byte for byte, and the release
run's ``rebuilt`` check passed. So the figures of the repair pass (run record
Repair pass, runs/signoff.csv) are the release's, and the release run's
``record`` check found its figures equal to runs/signoff.csv.

Release run
-----------

Each group of the release run, with the time since the run's start at which it
ended, as printed:

===========  ======================================================================  ======
group        result                                                                  s
===========  ======================================================================  ======
frozen       not applicable: the configuration freezes nothing                       -
lock         pass, 2 of 2                                                            0
rebuilt      pass, 8 of 8                                                            1
size         pass, 2 of 2                                                            41
structure    pass, 7 of 7                                                            63
bench        pass, 16 of 16                                                          70
antenna      not applicable: the kit has no antenna rules                            -
design       pass, 14 of 14                                                          88
equiv        pass, 6 of 6                                                            182
crossings    pass, 8 of 8                                                            200
coverage     pass, 3 of 3                                                            238
mutants      pass, 2 of 2                                                            381
gatesim      pass, 24 of 24                                                          480
placement    pass, 4 of 4                                                            484
grid         pass, 7 of 7                                                            763
rtl          pass, 7 of 7                                                            816
lvs          pass, 7 of 7                                                            830
drc          pass, 3 of 3                                                            854
power        pass, 4 of 4                                                            2,046
parasitics   pass, 3 of 3                                                            2,256
electrical   pass, 13 of 13                                                          2,256
slack        pass, 36 of 36                                                          2,261
corners      pass, 11 of 11                                                          2,261
macros       pass, 15 of 15                                                          2,315
ir           pass, 2 of 2                                                            3,605
exceptions   pass, 3 of 3                                                            4,562
constrained  pass, 19 of 19                                                          4,562
clocks       pass, 16 of 16                                                          4,562
sdc          pass, 21 of 21                                                          4,563
routing      pass, 6 of 6                                                            4,900
levels       not applicable: no macro is a hardened block with a gds and no netlist  -
goals        pass, 4 of 4                                                            0
faults       not applicable: no [[fault]] is listed for this run                     -
record       pass, 18 of 18                                                          0
===========  ======================================================================  ======

The checks' notes are those of the repair pass's whole sign-off run (run record
Repair pass, Whole sign-off run): structure's six unread inputs; equivalence and
the RTL comparison with ``scan_en`` at 0 and the scan outputs not compared, and
340 of 61,054 compare points of the RTL comparison on 20,000 random cycles;
coverage's 174 points in constant code; mutants 13 and 32 set aside by the
command's rule, survivors 8 and 91; the SRAMs as black boxes in DRC and LVS,
and no device extraction; crossings structural, with ``shift`` not searched;
power and IR drop estimates; slack estimates on paths through the SRAMs; one
set of RC rules for the slow and fast corners; the resets timed by
``set_max_delay`` alone; routing holding non-default-rule nets to the LEF's
spacing.

Own checks
----------

In the same make, after the release run: scan shift (all 16 chains, 1,499
cycles, 226 spare flops off the chains), clock table (all 64 limit checks met;
views/clock_table.rst written again, equal to the repair pass's but for its
header: pass, commit and file dates), cell shares, outline and the four-state
reset check all passed.

Figures
-------

The figures are the repair pass's, which the release pass repeated: the README's
table (Targets and results, repaired column) and the integration notes
(Figures). Timing and power rest on the SRAMs' typical-only views and are
estimates. In short: setup +6.3 ps at SS, +141.5 at TT, +199.1 at FF in
``func``, +4.82 ns at SS in ``shift``; hold +15.1 ps at SS, +11.7 at TT, +4.1 at
FF in both modes; worst slew 318.2 ps at SS against 320; clock skew 53 ps at SS
and 46 at FF; IR drop 2.79% on VDD and 2.86% on VSS; 162.0 mW on the workload
at TT; 147,453 placed cells, 21,226.8 um2, 54.75% utilization; 130,831
synthesized cells; 1.128 m of signal wire.

What the release leaves open
----------------------------

- Thin margins: setup +6.3 ps at SS, hold +4.1 ps at FF, slew 318.2 of 320 ps
  at SS, VSS drop 2.86% of 3%.
- DRC was judged on three draws of 143 of the 714 windows on the repair pass's
  GDS (the default draw again in the release run), which may overlap; the rest
  of the die is unchecked. The kit has no antenna rules and no LVS deck.
- The 8x8 latency bound of 95 + ``ADMIT_LIMIT`` cycles rests on the admission
  rule's derivation, the bench and scratch sweeps, not on a proof; the west lead
  is tested at exactly one whole block.
- Mutants 8 and 91 survive; run records Port repairs and Function argue that
  neither changes an output, which is reasoning, not a proof.
- Flat timing of a parent with this netlist and SPEF, and anything with two
  instances, were not run (integration notes, What was not run).
