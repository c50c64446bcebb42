Runs
====

One line a run that decided something. Slack is setup at SS with ideal clocks
unless the stage is after the clock tree. Area is standard cells in um2, as
synthesized or, where the run reached placement, as placed.

==============================  ===============  ==========  ============  ======  ========  =====  ========
run                             stage reached    WNS (ps)    TNS (ns)      hold    overflow  DRC    area
==============================  ===============  ==========  ============  ======  ========  =====  ========
first synthesis (per unit)      synthesis        -           -             -       -         -      -
first full netlist, 260 x 162   floorplan        -           -             -       -         -      20,990
same, scratch die 336 x 210     placement        -955        -4,684        -       -         -      23,036
cut netlist, flops merged       placement        -1,249      -             -       -         -      16,217
cut netlist, flops kept         placement        -902        -2,757        -       -         -      -
same, timing repair stopped     placement        -319        -             -       -         -      -
clock tree trial                clock tree       -           -             -       -         -      -
CI flow, legal placement        placement        -1,126      -3,441        -       -         -      17,850
synthesis options (6 variants)  synthesis        -162 (1)    -275 (1)      -       -         -      16,273
shorter register paths          placement        -57.9       -10.1         -       -         -      19,621
same, clock tree                clock tree       -23.9       -1.6          +8.4    -         -      20,583
same, global route              global route     -234        -73           -21.8   0         -      -
second RTL round (not kept)     placement        -68.5       -19.6         -       -         -      -
timing-driven placement         placement        -5.8        -0.04         -       -         -      19,456
same, clock tree                clock tree       -28.5       -3.2          +8.7    -         -      20,398
same, global route              global route     -290        -146          -36.6   0         -      -
same, detailed route (stopped)  detailed route   -           -             -       -         556    -
four changes at global route    global route     -214        -43           -57.1   0         -      -
second pass, placement          placement        -0.7        -0.001        -       -         -      19,580
same, clock tree                clock tree       -38.4       -1.16         +6.8    -         -      -
same, global route              global route     -220        -46.9         -27.5   0         -      -
same, detailed route (24 it.)   detailed route   -           -             -       -         670    20,907
same, sign-off run              sign-off         -149.5      -25.65        -20.0   -         547    20,652
store corridors (not kept)      global route     -679        -148          -70.2   0         -      -
third pass, placement           placement        -0.6        -0.001        -       -         -      19,550
same, clock tree                clock tree       -32.9       -0.07         +6.7    -         -      -
fixed outline, global route     global route     -192        -33.7         -19.6   0         -      20,928
same, detailed route            detailed route   -           -             -       -         0      20,928
same, sign-off run              sign-off         -175.1      -10.72        -15.3   -         0      20,664
same, resistance-aware route    global route     -73.8       -8.2          +4.1    0         -      -
scan_en held in placement (2)   global route     -315        -57.7         -56.7   0         -      20,943
register names for rtl check    synthesis        +149.1 (1)  0 (1)         -       -         -      17,410
constant bits in the RTL        synthesis        +140.4 (1)  0 (1)         -       -         -      17,405
ECO on the second pass (3)      ECO repair       -54.2       -5.9          +5.0    -         -      -
ECO full reroute, third pass    ECO reroute      -93.5       -3.42         -13.5   -         0      -
ECO, changed nets (stopped)     ECO reroute      -           -             -       -         -      -
fourth pass, placement          placement        -2.7        -0.004        -       -         -      19,572
same, clock tree                clock tree       -20.5       -0.21         +9.0    -         -      -
same, global route              global route     -106.1      -5.94         +8.1    0         -      -
same, detailed route            detailed route   -100.0      -1.04         +2.6    -         0      -
same, ECO rerouted              ECO reroute      +2.3        0             +3.8    -         0      -
same, sign-off run              sign-off         +2.3        0             +3.8    -         0      20,674
clock tree trial, base (4)      clock tree       -28.5       -0.09         +9.0    -         -      20,612
same, SRAM clock buffers        clock tree       -8.1        -0.03         +9.0    -         -      20,526
same, gates and SRAMs on taps   clock tree       -6.8        -0.02         +6.8    -         -      20,518
same, gates on taps             clock tree       -0.7        -0.001        +7.1    -         -      20,498
MAC lanes 16 (baseline)         synthesis        +140.4 (1)  0 (1)         -       -         -      17,405
MAC lanes 8                     synthesis        +166.6 (1)  0 (1)         -       -         -      15,497
MAC lanes 24                    elaboration      -           -             -       -         -      -
cell count per unit             synthesis        -           -             -       -         -      18,597
fifth pass, clock tree          clock tree       +9.4        0             +8.0    -         -      -
same, global route              global route     -21.8       -2.15         +7.2    0         -      -
same, detailed route            detailed route   -16.2       -0.10         +2.2    -         0      -
same, ECO round 2               ECO reroute      +6.0        0             +7.8    -         0      -
same, sign-off run              sign-off         +6.0        0             +2.7    -         54264  20,613
sixth pass, clock tree          clock tree       +9.4        0             +8.0    -         -      -
same, global route              global route     -21.8       -2.15         +7.2    0         -      -
same, detailed route            detailed route   -16.2       -0.10         +2.2    -         0      -
same, ECO round 1               ECO reroute      +5.7        0             +4.7    -         0      -
same, ECO round 2               ECO reroute      +7.3        0             +7.5    -         0      -
same, ECO round 3               ECO reroute      +4.5        0             +7.9    -         0      -
same, sign-off run              sign-off         +4.5        0             +2.7    -         0      20,615
seventh pass, ECO round 1       ECO reroute      +7.7        0             +4.7    -         0      -
same, ECO round 2               ECO reroute      +3.0        0             +8.0    -         0      -
same, sign-off run              sign-off         +3.0        0             +3.0    -         0      20,613
closing pass, ECO round 1       ECO reroute      +7.7        0             +4.7    -         0      -
same, ECO round 2               ECO reroute      +3.0        0             +8.0    -         0      -
same, sign-off run              sign-off         +3.0        0             +3.0    -         0      20,613
release run (release 1.0)       sign-off         +3.0        0             +3.0    -         0      20,613
1.1 candidate, placement        placement        0.0         0             -       -         -      -
same, clock tree                clock tree       +1.0        0             +9.0    -         -      -
same, global route              global route     -29.2       -1.63         +5.8    0         -      -
same, detailed route            detailed route   -26.1       -0.29         -1.3    -         0      -
same, ECO round 1               ECO reroute      -1.8        -0.005        +7.3    -         0      -
same, threshold swaps           swap             +6.3        0             +7.3    -         -      -
same, first sign-off (stopped)  sign-off         -           -             -       -         46927  -
same, second sign-off run       sign-off         +6.3        0             +3.0    -         0      20,892
metal-only ECO trial            sign-off (part)  +6.3        0             +3.0    -         -      -
repair pass, placement          placement        -4.1        -0.005        -       -         -      20,185
same, clock tree                clock tree       -14.7       -0.02         +5.2    -         -      -
same, global route              global route     -30.8       -4.81         -2.9    0         -      -
same, detailed route            detailed route   -           -             -       -         0      -
same, ECO round 1               ECO reroute      -19.8       -0.08         +4.1    -         0      -
same, threshold swaps           swap             +6.3        0             +4.1    -         -      -
same, sign-off groups           sign-off (part)  +6.3        0             +4.1    -         0      21,227
same, whole sign-off run        sign-off         +6.3        0             +4.1    -         0      21,227
release pass (fresh clone)      release run      +6.3        0             +4.1    -         0      21,227
count repair pass, placement    placement        -7.6        -0.009        -       -         -      20,269
same, clock tree                clock tree       +2.9        0             +8.3    -         -      -
same, global route              global route     -33.3       -2.51         +5.0    0         -      -
same, detailed route            detailed route   -26.5       -0.17         +3.2    -         0      -
same, ECO round 1               ECO reroute      -2.8        -0.003        +5.1    -         0      -
same, threshold swaps           swap             +6.1        0             +5.1    -         -      -
same, whole sign-off run        sign-off         +9.2        0             +5.1    -         0      21,331
==============================  ===============  ==========  ============  ======  ========  =====  ========

(1) post-synthesis, without wires.
(2) not kept; it read -87.3 ps after global placement and -9.9 ps after the tree.
(3) after repair, before the reroute of the changed nets, with placement estimates for them.
(4) the clock tree stage alone on the third pass's placed database, hold the worst of SS and FF,
    area the standard cells without taps. The record is the clock tree trial.

The row ``cell count per unit`` is the synthesis of the RTL of 9e8617c with the boundary of each
unit kept, whose area is 6.9% above the 17,405 um2 of the flat synthesis (cell_count.rst).

The row ``CI flow, legal placement`` is ``make ci-flow`` at commit 906f4f7: global placement, scan
stitching and legalization, no repair, ideal clocks; its area counts cells and
taps at 54.2% utilization of a 315.2 x 197.0 um die.

The rows from ``shorter register paths`` to ``second RTL round`` are the flow at commit
14ea27f on the RTL of 596d42b; hold is the worst of SS and FF. The rows from
``timing-driven placement`` to ``detailed route (stopped)`` are the flow at commit
c5f06b7 on the same RTL, where DRC counts the router's violations at the last iteration;
the row ``four changes at global route`` adds the four changes judged at global route
(routed_pass.rst). The rows
from ``second pass, placement`` to ``store corridors`` are the flow at commit 27066bc on the
same RTL, from an empty build folder; DRC counts the router's violations after its last
iteration and, for the sign-off run, the DRC deck's markers; the area of the routed row
counts cells and taps without fill, that of the sign-off run the command's cell area
(signoff_pass.rst). The rows from ``third pass, placement`` to ``same, detailed route`` are
the third pass, ``make signoff`` at commit 981cc70 on the same RTL and the 330.4 x 206.5 um
die from an empty build folder (third_pass.rst). The next two rows start from its tree
database with the change at global route, and from its grid database with ``scan_en`` held
during global placement (setup_trial.rst). The row ``register names for rtl check`` is the
synthesis that keeps the RTL's register names, and ``constant bits in the RTL`` the same
flow on the RTL of 9e8617c (rtl_names.rst). The ECO row is the ECO
stage on the second pass's routed database (eco_trial.rst), and the next two rows the stage
on the third pass's routed database, routing the whole design again and routing only the
changed nets (eco_trial.rst). The rows from ``fourth pass, placement`` to ``same, sign-off
run`` are the fourth pass, ``make signoff`` at commit 12ab625 on the RTL of 596d42b from an
empty build folder, whose slack after the detailed route and the ECO is the stages' own
extraction (fourth_pass.rst). Records: release_1.1.rst, repair_pass.rst, port_repairs.rst, candidate_pass.rst, metal_eco_trial.rst, release_1.0.rst, closing_pass.rst, seventh_pass.rst, sixth_pass.rst, fifth_pass.rst, fourth_pass.rst, cell_count.rst, cts_trial.rst, third_pass.rst,
setup_trial.rst, eco_trial.rst, clock_leaves.rst, rtl_names.rst, signoff_pass.rst, routed_pass.rst, synthesis_options.rst, route_trial.rst,
full_pass.rst, function.rst (admission rule and the mutant answers),
first_synthesis.rst (cell counts and the cut), placement.rst
(outline, merged flops, repair, clock tree trial, scan).

The ``sixth pass`` rows are ``make signoff`` from a fresh clone of 6648a0d with an empty build
folder, uninterrupted, with the ECO's database kept before extraction and the far-load mend;
slack after the detailed route and the ECO rounds is the stages' own extraction
(sixth_pass.rst).

The ``seventh pass`` rows are ``make signoff`` at a0bd79d on the sixth pass's stages up to
the detailed route (same inputs), with the mend's two later fixes; its views are the
committed ones (seventh_pass.rst).

The ``closing pass`` rows are ``make signoff`` from a fresh clone of 223a706 with an empty build
folder, uninterrupted; every database up to the final stage is byte for byte the seventh
pass's, its views equal the committed ones, and its sign-off run printed SIGNOFF PASS
(closing_pass.rst). The ``release run`` row is ``signoff run --release`` on the closing pass's
build, alone on the machine (5,828 s), which printed SIGNOFF PASS with ``record`` judged
(release_1.0.rst).

The ``1.1 candidate`` rows are ``make signoff SIGNOFF_ARGS=--record`` on the release 1.1 RTL
with the spares stage, in the working checkout; the ECO stage ended after one round at
-1.8 ps, the swap stage mended that without rerouting, and the first sign-off run on the
swapped database was stopped once drc and lvs had failed on wires that an extraction in the
swap session had rewritten (candidate_pass.rst; its DRC column counts the judged markers of
the 143 windows, 43,702 of them V1 enclosure). The second sign-off run failed only
``rebuilt``, on the release 1.0 views, and the clock table missed the skew limit by 0.2 ps.
The ``metal-only ECO trial`` row is ``make metal-eco`` on the candidate's final database with
eco/trial/trial.eco and the groups frozen, equiv, structure, bench, gatesim, slack and
electrical of its own configuration; frozen failed on its except list (metal_eco_trial.rst).

The ``repair pass`` rows are ``make signoff SIGNOFF_ARGS=--record`` on the RTL with the port
repairs, stopped after the views so that a cut sign-off run (timing, placement, grid,
macros, electrical, drc, lvs) could finish within the session; its DRC column is the
judged markers of one draw of 143 windows (repair_pass.rst, port_repairs.rst).
The ``whole sign-off run`` row is ``make signoff SIGNOFF_ARGS=--record`` again on the same
build, which rebuilt nothing and ran every group: SIGNOFF PASS, 29 passed, and the own
checks passed (repair_pass.rst, Whole sign-off run). The ``release pass`` row is a fresh clone
of b300eb2 with an empty build folder: ``make views``, then ``make signoff SIGNOFF_ARGS=--release``;
every database equals the repair pass's, and the release run passed (release_1.1.rst).

The ``count repair pass`` rows are ``make views`` on the RTL with the mended ``ERROR_COUNT``
(3343946), in the working checkout, and the flow's own timing of each stage
(count_repair.rst); the detailed route row is the ECO stage's extraction of the routed wires
before its repairs. Its area is the placed standard cells and taps, and in the ``whole
sign-off run`` row the cell area that the command reads. That row is ``make signoff
SIGNOFF_ARGS=--record`` on the pass's build at d33c0ba: SIGNOFF PASS, 29 passed, and the own
checks passed; its DRC column is the judged markers of the default draw.

The three ``MAC lanes`` rows are the flow's synthesis on the RTL of 9e8617c with the top's
lane count changed in a copy, without layout. With 24 lanes the synthesis stops in
elaboration (mac_lanes.rst, which also gives the bench figures).
