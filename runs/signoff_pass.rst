Second routed pass, to the sign-off run
=======================================

The RTL of commit 596d42b was taken through the whole flow from an empty build folder:
synthesis, floorplan, timing- and routability-driven global placement with scan, repair,
clock tree, global routing with hold repair, detailed routing ended at iteration 24, fill,
GDS, the hand-off views and a complete ``signoff run`` in both modes. The stages ran with
the flow of commit 27066bc; commit 342ec5a writes the final netlist before the port renaming
and left the final database the same (equal hash). The fixed outline and the power grid with
M7 straps came after this pass. The timing figures rest on the fake SRAMs' typical-only views and are estimates.

Changes since the first routed pass
-----------------------------------

- The four changes judged at global route in the first routed pass (routed_pass.rst).
- Hold misses that repair leaves on single input pins (RSZ-0064) get a delay cell ahead of
  the pin, where the pin's own setup slack keeps 150 ps (``flow/hold.tcl``). After the tree
  one cell took hold at FF from -22.8 ps to +6.8 ps.
- The detailed router stops at iteration 24 (``ROUTE_END_ITER``), and fill is taken from
  the routed database (``ROUTE_ECO=0``); the ECO stage has not run on a routed database.
- Fillers of all three flavors, and bus ports in the final database and in a copy of the
  synthesized netlist for the sign-off command (the split port bits had left the RTL's
  buses missing in both netlists).

Stages
------

===================================  ========  ========  ========  ========  ========
stage                                WNS SS    TNS SS    hold SS   hold FF   overflow
===================================  ========  ========  ========  ========  ========
placement, second repair             -0.7 ps   -1.1 ps   -         -         -
clock tree, repaired                 -38.4 ps  -1.16 ns  +17.1 ps  +6.8 ps   -
global route                         -242 ps   -25.8 ns  -21.9 ps  -43.0 ps  0
global route after hold repair       -220 ps   -46.9 ns  -0.3 ps   -27.5 ps  0
===================================  ========  ========  ========  ========  ========

Placement used 55.4% of the core (19,580 um2 of cells and taps, 15,189 um2 of macros, core
62,808 um2). The tree stage put 41 delay buffers ahead of early clock gates, 141 hold
buffers and one mend cell. Global-route hold repair added 347 buffers. Global routing used
47% of M2, 39% of M3, 38% of M4, 20% of M5, 19% of M6 and 1.4% of M7.

The worst paths on global-route parasitics are the MAC accumulators to the result store
(``u_mac.acc[1][207]`` to ``u_mac.r_store[1][570]``, -242 ps), where one repeater
(``place9002``, BUFx12f) drives a single wire of about 320 ps. At placement 86% of the named
MAC array cells lie between x = 40 and 160 um, west of the template store, while 72% of the result store
registers lie between 200 and 280 um, east of it, beside the hypothesis lanes and cost tree
that read them. Every result bit therefore crosses both store columns.

Corridors between the store macros (not kept)
---------------------------------------------

A second lane added a soft placement blockage over the 16 um gap between the two macros of
each store column, to leave the gaps to the nets that cross the columns. It was judged at
global route and stopped there:

=================================  ==================  ===================
figure                             this pass           with the corridors
=================================  ==================  ===================
placed WNS / TNS at SS             -0.7 ps / -1.1 ps   -1.4 ps / -3.1 ps
after the tree, WNS / TNS at SS    -38.4 ps / -1.2 ns  -91.7 ps / -41.7 ns
global route, WNS / TNS at SS      -242 ps / -25.8 ns  -679 ps / -148 ns
global route, WNS at FF            +156 ps             -168 ps
=================================  ==================  ===================

The worst path then ran between two hypothesis-lane registers through one OA222 driving a
single wire of 756 ps. Why the blockages stretched that net was not read further. The
corridors are not kept.

Detailed routing
----------------

Detailed routing ran on twelve threads for 116 minutes, at most 31.3 GB, and stopped at its
last iteration with 670 violations. Violations after each iteration:

==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
iteration   0       1       2       3      4      8      12     16     17     20     24
violations  50,041  11,378  10,433  4,251  3,246  1,992  1,306  831    1,116  720    670
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

The first routed pass had 914 violations at iteration 15 and 764 at 20; this one 944 and
720. Of the 670 left, 654 are ``Rect Only`` on M5 (651) and M6 (3) and 2 are spacing on M5,
all on clock nets: the double-width rule of the clock trunks draws M5 and M6 wires that the
technology's rectangle-only rule and the DRC deck's width rules reject (below). The signal
nets end with 16 violations (12 recheck markers on M2 to M4, one spacing and one end-of-line
keep-out on M3).

The routed design holds 150,833 standard cells, 20,907.2 um2 with taps and without fill;
over the 62,808 um2 core with the macros that is 57.5% (``scripts/outline.tcl``).

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff run`` (every group, SS, TT
and FF, ``func`` and ``shift``) on eight cores in 95 minutes, and wrote runs/signoff.csv.
Its last line was::

    SIGNOFF FAIL majorca_spe (not signed off): 14 passed; failed: antenna, power, lvs,
    corners, parasitics, sdc, constrained, exceptions, rebuilt, record; open: rtl, routing,
    ir, drc, slack, clocks, electrical; not applicable: frozen, levels, faults

The ten failed checks failed only on their pending rows, written before any routed run,
which the run found nothing under; those rows are removed since, and with the list as it
stands now the run would read SIGNOFF OPEN. No second run has been made to show it. Passed
outright: lock, size, structure, bench, design, equiv, coverage, gatesim, mutants, grid,
placement, macros, crossings and goals. Figures of the run: setup slack -0.1495 ns, hold
slack -0.0200 ns, power 160.7 mW, wire length 1.11 m, cell area 20,652 um2.

The open items, as the run printed them (shortened)::

    slack     setup/func/SS -149.5 ps, u_mac.reduced_a[1][197] to u_mac.r_store[1][570];
              540 of 40,540 endpoints, -25.65 ns in all (shift meets setup)
              hold/FF -20.0 ps, u_mac.r_store[0][157] to u_hyp.u_lanes.load_value[157];
              50 endpoints; hold/SS -12.4 ps and hold/TT -11.2 ps, both modes
    electrical slew/SS 360 pins over 320 ps, worst 651 ps; TT 184, FF 142;
              port_buffers: 18 ports meet logic with no buffer
    clocks    port_skew/func 75 ps at SS, 70 at TT, 68 at FF (limit 50), 35 of 1,135
              port registers; clock slew 148 ps at TT (limit 60), 57 of 19,146 pins
    routing   Rect Only 657 on M5 and 3 on M6 (clock nets); spacing 2 on M5, 1 on M3;
              end-of-line keep-out 1 on M3
    drc       M6.W.2 248, V7.M7.EN.1 69 (power grid via stacks); M5.AUX.3 138, M5.W.3 78,
              M6.W.3 14 (double-width clock wires)
    ir        VDD 8.2%, VSS 9.2% (limit 3%), worst at u_fetch.u_left
    rtl       604 of 19,035 registers and 64 of 2,334 macro inputs differ from the RTL;
              337 netlist registers have no RTL name, 681 undecided

LVS passes with the 670 router violations in: none of them is an open or a short between
nets that LVS traces. The drc figures are the deck's on 128 of the die's 640 windows of
10 um. ASAP7 forbids M5 and M6 wires whose width is an even multiple of the minimum
(M5.W.3, M6.W.3) and any bend on M5 (M5.AUX.3), so the trunks' double width is illegal as
drawn; a width of three times the minimum, or a rule of double spacing alone, is the next
trial.

The project's own checks, run after the command on the final database:

=====================  ========================================================  ======
check                  result                                                    verdict
=====================  ========================================================  ======
cell shares            142,077 cells; SLVT 12.0% of instances (limit 32%);       pass
                       hold buffers 8,971 cells, 914.4 um2, 4.4% of cell area
                       (limit 10%)
clock table            skew 115 ps at SS and 95 ps at FF (limit 80 ps);          fail
                       insertion up to 398 ps at SS (limit 350 ps); the same
                       in ``func`` and ``shift``
outline                57.5% of the 320.0 x 200.0 um core (54% within 2 points)  fail
scan shift             all 16 chains shift with their lengths and inversions     pass
                       (1,471 cycles) on the routed netlist
four-state reset       no unknown control output after reset (RTL)               pass
=====================  ========================================================  ======

The first scan shift on the final netlist saw only ``z`` on all 16 chains: the netlist had
been written in the session that renames the bus ports, and left every port unconnected.
The netlist is now written before the renaming; the final database stayed the same (equal
hash), and the check was run again on the new netlist.

The clock table (``make clock-table``), insertion delay in ps (min / mean / max) and skew
within each group, at SS and FF; ``shift`` gives the same table::

    clock    group                       sinks ss                           ff
    clk      macro fakeram7_64x256           6   291 /   325 /   368    77    192 /   228 /   273    81
    clk      macro fakeram_256x64            8   329 /   356 /   380    51    231 /   257 /   281    49
    clk      macro fakeregfile_64x64         2   361 /   361 /   361     0    261 /   261 /   261     0
    clk      flops top                     958   296 /   316 /   376    81    190 /   206 /   264    74
    clk      flops u_fetch                1358   303 /   333 /   398    95    195 /   221 /   279    85
    clk      flops u_hyp                  7565   300 /   315 /   375    75    194 /   207 /   263    70
    clk      flops u_intake               1668   303 /   316 /   364    60    198 /   208 /   247    49
    clk      flops u_mac                  5723   283 /   319 /   393   111    185 /   208 /   279    93
    clk      flops u_ring                  174   318 /   334 /   389    71    212 /   227 /   275    63
    clk      flops u_sign_out               33   307 /   318 /   337    30    202 /   211 /   225    23
    clk      flops u_tmpl_gen             1577   310 /   324 /   372    63    200 /   209 /   255    56
    ring_clk flops top                      15    56 /    57 /    58     2     35 /    36 /    37     2
    ring_clk flops u_ring                   75    57 /    58 /    60     3     35 /    37 /    39     3
    clk      all sinks                         skew  115   sram early  28   skew   95   sram early  17
    ring_clk all sinks                         skew    4   skew    4
