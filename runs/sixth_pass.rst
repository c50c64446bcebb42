Sixth pass
==========

The sixth pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="sixth
pass"``, run from a fresh clone of commit 6648a0d with an empty build folder, from 23:07
on the frozen RTL of 9e8617c. Nothing was stopped, restarted or moved to another commit
during the run. Against the fifth pass its inputs differ only in the ECO script and in the
pending list:

- each ECO round keeps its database right after the detailed route, before the extraction
  that reorders the wires and drops the router's patches (aee86ef);
- each round first gives every net whose input pins read over 272 ps on the routed wires
  (15% under the 320 ps limit) a stronger driver of the same function, or a buffer halfway
  to the far loads where the driver has none, ahead of the electrical repair; and up to
  three rounds run while a slew or capacitance miss is left (b66d726);
- signoff/pending is empty, since a row under which nothing fails stands against the
  verdict (6648a0d).

The stages up to the detailed route repeat the fifth pass's figures to the tenth of a ps,
as they should at the same thread counts: the same synthesis, tree and routes.

Flow
----

=====================  ==========  ===========  ===========  ========  ==================================
stage                  WNS (ps)    TNS (ns)     hold (ps)    overflow  other
=====================  ==========  ===========  ===========  ========  ==================================
synthesis              -           -            -            -         129,813 cells
placement              -1.8        -0.002       -            -         51.9% utilization
clock tree             +9.4        0            +8.0 (FF)    -         7,404 hold buffers
global route, first    -21.9       -2.15        +0.4 (FF)    0         -
global route, second   -21.8       -2.15        +7.2 (FF)    0         186 hold buffers
detailed route         -16.2       -0.10        +2.2 (FF)    -         0 violations, 49 min, 26.6 GB
ECO round 1, rerouted  +5.7        0            +4.7 (FF)    -         0 violations, 5 slew pins
ECO round 2, rerouted  +7.3        0            +7.5 (FF)    -         0 violations, 1 slew pin
ECO round 3, rerouted  +4.5        0            +7.9 (FF)    -         0 violations, 1 slew pin
=====================  ==========  ===========  ===========  ========  ==================================

Slack after the detailed route and after each ECO round is on the stage's own extraction.
The stages took: synthesis 9 minutes, floorplan, pins and grid 3, global placement 43,
placement 9, clock tree 15, global route 25, detailed route 59 (23:07 to 01:49).

ECO round 1 read the routed wires of the detailed route, on which 45 nets had input pins
over 272 ps (worst 535 ps). The mend resized 41 drivers (25 SDFHx1 and one SDFHx2 of
``u_hyp.u_lanes`` load value registers to SDFHx4, 13 BUFx2 and two BUFx3 to BUFx6f) and put
a buffer on four nets whose drivers have no stronger size: three long-wire buffers of the
placement repair (BUFx6f, BUFx12f, BUFx24), and the tie-low net that drives 64 data and 4
address pins of the template store SRAMs. The electrical repair then found 25 nets over its
margin (against 59 in the fifth pass) and mended them with 11 buffers; setup repair added
8 buffers and resized 152 cells (126 threshold swaps) to +14.5 ps; hold repair added 57
buffers; the second electrical repair changed nothing. The reroute along the kept guides
took 40 minutes (43,348, 5,543, 3,774, 125, 8, 1, 1, 0 violations) at a peak of 28.3 GB
and left 5 pins over the limit.

Round 2 found six nets over 272 ps: four nets from BUFx6f drivers (288 to 344 ps) and one
from a BUFx10 (275 ps) got a buffer halfway to their loads, and so did the tie-low net's
new buffer, whose 68 SRAM loads read 1,178 ps. The reroute took 39 minutes at a peak of
30.7 GB and left one pin over the limit: the output of the buffer that round 1 put on the
tie-low net, at 834 ps. The SRAM loads of the tie-low net read 897 ps on the detailed
route's wires, which are the fifth pass's, and neither the flow's count nor the fifth
pass's sign-off run counted them; the output of a buffer on that net is counted. The mend therefore made the round's
only miss. Commit 9e532ed makes the mend leave a tie cell's net; it is not in this pass.

Round 3 ran on that one pin: the mend put a further buffer on the tie-low net's buffered
net (1,102 ps at its loads), the electrical repair found 8 nets over its margin and mended
them with 2 buffers, and hold repair added 11 buffers. Its reroute took 46 minutes (43,362,
5,494, 4,124, 117, 3, 1, 1, 0 violations) at a peak of 32.8 GB, beside a CI run, and left
one pin over the limit again, the output of the last buffer on the tie-low net; setup read
+4.5 ps at SS and hold +7.9 ps at FF. The loop ends after three rounds, and the stage's
database is round 3's, kept before extraction. The ECO took 2 hours 42 minutes (01:49 to
04:31); the final stage and the GDS were written at 04:33.

Sign-off run
------------

The sign-off run (``-j 12``) started in the same make at about 04:50, after the views. A
second run of the command with ``--only routing,lvs,drc,electrical -j 3 --out
build/signoff/probe`` was started beside it at 04:41 on the same final database and GDS,
to read those groups sooner. The groups read so far, from the make's run::

    PASS  rtl          7 of 7 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1421 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1562 s
    FAIL  rebuilt      4 of 7 items passed, 1 s
            fail views/majorca_spe_ss.lib: 2249 entries differ from build/flow/views/majorca_spe_ss.lib:
            majorca_spe/clk/capacitance (15.2940 against 14.8434), ...

and lock, size, structure, bench, design, equiv, coverage, mutants, crossings and gatesim
pass. Later in the make's run::

    PASS  placement    4 of 4 items passed, 1965 s
    PASS  power        4 of 4 items passed, 2582 s
    PASS  grid         7 of 7 items passed, 2764 s
    FAIL  electrical   7 of 13 items passed, 3590 s
    PASS  parasitics   3 of 3 items passed, 3592 s
    PASS  slack        36 of 36 items passed, 3598 s
    PASS  corners      11 of 11 items passed, 3600 s

The probe ended at 05:52 with lvs (513 s), routing (3,912 s) and drc passing and
electrical failing, and printed::

    SIGNOFF FAIL majorca_spe (not signed off): 3 passed; failed: electrical; not run: ...
            fail slew/func/SS: 1 pins over; worst mend_far_027748/Y 0.838 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst mend_far_027748/Y 0.5491 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst mend_far_027748/Y 0.3842 ns (at most 0.32)

and the same three in the ``shift`` mode. Routing, drc and lvs thus pass on the database that
the ECO kept before extraction, where the fifth pass's failed; the fix of aee86ef holds.
The one slew pin is the output of the last buffer that the mend put on the tie-low net; the
far loads of the fifth pass's 15 pins are all within the limit, and capacitance, fanout
and the port buffers pass. Setup and hold pass at every corner in both modes (``slack``,
36 of 36).

Rebuilt fails on the three Liberty files alone: the abstract, both constraint files and the
pin order equal the fifth pass's byte for byte. The ECO routes the whole design again in
each round, so every port net's wire changes and with it the port capacitances and the
constraint arcs, by 1 to 3%. The Liberty views of a pass therefore equal only those of a
pass with the same flow: ``rebuilt`` can pass only when the views committed before a pass
come from an earlier pass of the same flow, which, at fixed thread counts, repeats to the
figure. The sixth pass's views are committed after it (708bc38).

Also passed later in the make's run: macros (5,208 s), ir (5,430 s), clocks (16 of 16, 6,963
s), sdc, routing (7,112 s) and goals (4 of 4). The run ended at about 06:44 and printed::

    SIGNOFF FAIL majorca_spe (not signed off): 27 passed; failed: electrical, rebuilt; not
    applicable: frozen, antenna, levels, faults, record

Its recorded figures (runs/signoff.csv): setup +4.5 ps and hold +2.7 ps, cell area 20,615.1
um2, 129,798 synthesized cells on the ports netlist, wire 1.134 m, power 161.3 mW. The
project's own checks after it had not been read when the session ended.

A DRC run on a second draw of windows (``--only drc --seed 2 -j 3``, own ``--out``) on the
same GDS passed (3 of 3 items, 2,600 s, 143 of 714 windows). It is not the further-seed
record that the closure work asks for, which belongs to a pass that ends in SIGNOFF PASS.

Not in this pass
----------------

- The mend's fixes for the tie-low net (9e532ed) and for wire-dominated nets (b28e621).
- A pass whose committed views come from an earlier pass of the same flow, which
  ``rebuilt`` needs.
- DRC on further seeds on the final database of a pass that ends in SIGNOFF PASS, which the
  closure work asks for; seed 2 on this pass's GDS passed, seed 3 was not run.
- The release run (``signoff run --release``).
