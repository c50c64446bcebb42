Release 1.1 candidate pass
==========================

The candidate pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="release
1.1 candidate pass"`` in the working checkout, started at 10:15 on the release 1.1 RTL (the
``REVISION`` register and its tie pairs) and the new spares stage. The build folder was empty
but for the synthesis, which ``make synth`` had run there from 10:07 to 10:14 and which the
pass took over unchanged by its content stamp.
Its views, clock table and runs/signoff.csv are to be committed as the release candidate,
which a later fresh-clone ``make signoff`` must repeat. The stage scripts that the pass ran
are those of commit 2c383f6; the commits before 17f5bcf changed the spares stage while global
placement ran, ahead of the spares stage itself, and ef33a47 and 2c383f6 added the swap stage
after the ECO stage (ECO). Every OpenROAD stage runs at six threads.

Flow
----

Slack is setup at SS and hold at FF. Up to placement the clocks are ideal; the clock tree and
the global route are timed on estimated wires, and the detailed route on the ECO stage's
extraction of the routed wires. The 1.0 column gives the sixth pass's figures, which the
closing pass of release 1.0 repeated.

==================  ========  ======================  ======================  ==========================
stage               ended     release 1.1 pass        release 1.0             notes
==================  ========  ======================  ======================  ==========================
synthesis           10:14     129,993 cells           129,813 cells           the tie pairs and the
                                                                              ``REVISION`` read path
global placement    10:55     -                       -                       16 chains, 19,138 flops
spares              10:58     228 groups, 342.4 um2   -                       max displacement 3.9 um
placement           11:05     0.0 ps                  -1.8 ps
clock tree          11:18     +1.0 ps, hold +9.0 ps   +9.4 ps, hold +8.0 ps   7,100 hold buffers
                                                                              (7,404 in 1.0)
global route        11:51     -29.2 ps, hold +5.8 ps  -21.8 ps                no overflow
detailed route      12:41     -26.1 ps, hold -1.3 ps  -16.2 ps, hold +2.2 ps  0 violations, peak
                                                                              26.4 GB, 43 minutes
==================  ========  ======================  ======================  ==========================

The spares stage legalized the 2,964 spare cells and the fixed revision ties with a greatest
displacement of 3.9 um. The two thin paths of release 1.0 read the same before and after the
spares (``scripts/report_paths.tcl`` on the global-placement and spares databases, ideal
clocks, estimated wires): setup from ``u_mac.acc[13][0]`` to ``u_mac.r_store[33][7]`` +49.5 ps
at SS on both, and hold from ``coef_data[97]`` to ``u_intake.head_data[97]`` +7.0 ps at FF on
both. Their figures after the tree and on the routed wires follow in the ECO and sign-off
sections.

ECO
---

The ECO stage started at 12:41 on the routed database. Its first round read -26.1 ps setup
at SS and -1.3 ps hold at FF on the stage's own extraction, changed 444 cells and the pins of
1,137 nets, and routed the whole design again along the kept guides in 37 minutes (41,203,
5,271, 3,598, 82, 17, 17 and 0 violations, peak 28.6 GB). On the patched wires it read::

    ss setup wns -1.8 ps, tns -5.1 ps, hold wns 13.1 ps, tns 0.0 ps
    ff setup wns 162.6 ps, tns 0.0 ps, hold wns 7.3 ps, tns 0.0 ps
    eco round 1: 0 slew and 0 capacitance violations on the patched wires

The stage runs further rounds only for slew and capacitance misses, so it ended at 13:37 with
setup missed by 1.8 ps. In release 1.0 the same loop had ended at +3.0 ps after two rounds.
Each reroute of the whole design moves setup by a few picoseconds either way, so another
round would again end near zero. The last misses are now mended without routing: a new
stage, ``flow/swap.tcl`` between the ECO and fill, gives the slowest cell of the worst path at
SS the next faster flavor of the same cell while setup is under +5 ps. The flavors share
footprint and pin shapes, so every wire stays as routed and only the implant layers change.
The make was stopped during its first sign-off run (which had passed lock, size, bench,
structure, design, coverage, equiv, grid, gatesim and mutants, and failed ``rebuilt`` on the
release 1.0 views as expected) and started again at 14:24. The swap stage read the ECO
database's wires as the ECO stage had and made five swaps::

    swap: -1.8 ps, place9460 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    swap: 2.7 ps, place15557 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
    swap: 3.5 ps, _222007_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L
    swap: 3.7 ps, _228411_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L
    swap: 3.9 ps, _234215_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L
    ss setup wns 6.3 ps, tns 0.0 ps, hold wns 13.1 ps, tns 0.0 ps
    ff setup wns 166.4 ps, tns 0.0 ps, hold wns 7.3 ps, tns 0.0 ps

A trial of the same stage on the ECO database in a scratch folder had given the same five
swaps and figures. The final stage, the GDS and the views followed, and the sign-off run
started at 14:38. It passed lock, size, structure, bench, design, coverage, equiv, gatesim,
mutants, rtl, crossings, power and grid, failed ``rebuilt`` on the release 1.0 views as
expected, and failed ``lvs`` and ``drc`` on the GDS::

    fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 27.117 um, ...
    fail rule/V1.M2.EN.2: 43702 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 2812 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

These are the markers of the fifth pass (runs/fifth_pass.rst), whose database had been written
after an extraction: the swap stage extracted the wires again in its own session and then
wrote the database, and extraction rewrites the routed wires as plain paths without the
router's patches. The run was stopped at 15:05. The swap stage now reads the patched SPEF
that the ECO stage extracted from the same wires, in a session that never extracts, and made
the same five swaps with the same figures. The make was started again at 15:07 from the swap
stage.

Thin paths
----------

``scripts/report_paths.tcl`` on the final database and the views' SPEF (both corners loaded,
the flow's constraints with ``scan_en`` free) reads the two thin paths of release 1.0 and the
worst of the candidate:

=============================================================  ===========  =========
path                                                           release 1.0  candidate
=============================================================  ===========  =========
setup at SS, ``u_mac.acc[13][0]`` to ``u_mac.r_store[33][7]``  +3.0 ps      +67.8 ps
hold at FF, ``coef_data[97]`` to ``u_intake.head_data[97]``    +3.0 ps      +53.8 ps
worst setup at SS                                              +3.0 ps      +6.3 ps
worst hold at FF                                               +3.0 ps      +7.3 ps
=============================================================  ===========  =========

The worst setup path now runs from ``u_mac.g_acc[15].first`` to ``u_mac.r_store[23][15]``,
the same accumulate-to-store family, and is held by the swap stage's +5 ps target. The worst
hold path runs from ``u_hyp.u_lanes.load_value[311]`` to ``u_mac.r_store[48][4]`` and is held
by the ECO round's hold repair. The release 1.0 figures are the sign-off run's; the candidate's
are the flow's timing on the same extraction, which the sign-off run restates in its own
modes.

Sign-off run and own checks
---------------------------

The second sign-off run started at 15:13 and ended at 16:34 (routing, its last group, at
4,832 s). It printed::

    SIGNOFF FAIL majorca_spe (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails because the committed views are those of release 1.0 (LEF and pin order are
equal, the Liberty views, SDC views and netlist differ), as the order of the release 1.1 pass
provides. Every other group passes, drc on 143 of 714 windows and lvs included. The run wrote
its 16 figures to runs/signoff.csv.

=========================  ===============  ===================
figure                     release 1.0      candidate
=========================  ===============  ===================
setup at SS, ``func``      +3.0 ps          +6.3 ps
setup, ``shift``           +6.44 ns         +6.43 ns
hold at FF                 +3.0 ps          +3.0 ps (2.96)
clock skew (command)       -                73.1 ps
IR drop                    2.86%            2.86%
power at TT (estimate)     161.3 mW         161.2 mW
cell area                  20,612.9 um2     20,891.8 um2
wire length                1,134,050 um     1,119,703 um
synthesized cells          129,798          129,978
=========================  ===============  ===================

Of the project's own checks, the scan shift check shifted all 16 chains (1,471 cycles), the
cell shares passed (144,419 cells, SLVT 13.8% with spares and 14.1% without, hold buffers
3.7%), the outline passed (54.2% with spares, 53.7% without) and the reset check passed. The
clock table failed::

    FAIL func, clk at SS: skew 80.2 ps over all sinks (limit 80.0 ps)
    FAIL shift, clk at SS: skew 80.2 ps over all sinks (limit 80.0 ps)

The earliest ``clk`` sink is a ``u_mac`` flop at 243 ps and the latest a ``u_fetch`` flop at
324 ps at SS (FF: 77 ps). Release 1.0 had 75.0 ps. The spares moved the placement, and the
tree that the same clock-tree script built on it spreads 5 ps further. The miss is 0.2 ps, so
the candidate is not taken: its views, clock table and runs/signoff.csv were not committed,
and the make ended with status 2. The figures above are this run's and rest on the
typical-only SRAM views, so timing and power are estimates.

A trial of a skew mend in the swap stage, run in the same build folder at 16:48, measured
the spread with the wrong unit and slowed twenty leaf buffers; it was stopped during the
final stage, which deleted the final database, and the script was not kept. ``make views``
with the committed swap stage then rebuilt the swap, final and view stages from 16:56 to
17:05. The swaps, the LEF, the pin order, the three Liberty views and the gzipped netlist
equal the candidate's byte for byte. The two SDC views differ only in the order of the two
``set_timing_derate`` lines of ``fakeram7_64x256`` against those of the other macros, which
``write_sdc`` wrote in another order. ``rebuilt`` compares the SDC views as files, so a
fresh-clone pass can fail it on that order alone. The views step now sorts those lines in
place (commit bde400f); both orders sort to the same file.

Next
----

- The clock-skew miss is to be mended after the tree on the routed database without
  rerouting, in the way the swap stage mends setup: the leaf buffers of the latest sinks take
  a faster flavor of the same footprint (or those of the earliest a slower one) until the skew
  over all sinks is under the limit with a margin, with setup and hold held. The candidate
  pass then runs again from the swap stage.
- The fresh-clone ``make signoff`` of the release candidate and the release run.
