First routed pass
=================

The RTL of commit 596d42b, frozen since, was taken through the flow at commit c5f06b7:
synthesis, floorplan, timing-driven global placement with scan, repair, clock tree, global
routing with hold repair and detailed routing. Detailed routing did not converge in three
hours and was stopped, so the ECO on extracted wires, fill, GDS, the hand-off views and the
full sign-off run were not reached.

===================================  ========  =======  ========  ========  ========
stage                                WNS SS    TNS SS   hold SS   hold FF   overflow
===================================  ========  =======  ========  ========  ========
placement, after repair_design       -117 ps   -        -         -         -
placement, first repair, legalized   -24.9 ps  -        -         -         -
placement, second repair (the gate)  -5.8 ps   -37 ps   -         -         -
clock tree, repaired                 -28.5 ps  -3.2 ns  +20.8 ps  +8.7 ps   -
global route                         -156 ps   -77 ns   -1.0 ps   -48.6 ps  0
global route after hold repair       -290 ps   -146 ns  -3.1 ps   -36.6 ps  0
===================================  ========  =======  ========  ========  ========

Placement
---------

Global placement is now timing-driven. The placer's net weights pull the paths from the
MAC accumulators to the result store together, and the worst placed slack at SS went from
-57.9 ps to -24.9 ps after the first repair and legalization. A second setup repair on the
legal placement, followed by a second legalization, took it to -5.8 ps (TNS -37 ps), well
inside the 5% of the period that the placed design must meet. ``scan_en`` stays out of the
placer's trial repairs (dont_touch during global placement), since buffering its 19,146
loads at every timing-driven iteration would dominate the run. Global placement takes
29 minutes instead of 6.

The worst placed paths::

    path    -5.8 ps  depth 26  u_mac.g_acc[15].first -> u_mac.r_store[1][425]
    path    -3.9 ps  depth 27  u_hyp.u_lanes.g_bank[3].u_lane_gate.u_icg/CLK -> u_hyp.u_tree.walked_quad[282]

Clock tree
----------

The tree is unchanged from the first pass. Setup repair after the tree started at
-210 ps on the enable of ``u_mac.u_out_gate`` and ended at -28.5 ps. Hold repair inserted
7,644 cells (779 um2, 3.8% of the cell area, limit 10%), and SLVT is 12.2% of instances
(limit 32%). The table with estimated wires (``scripts/clock_table.tcl`` on the tree's
database), identical in ``func`` and ``shift`` because the modes differ only in the case
on ``scan_en``::

    clk      macro fakeram7_64x256           6   305 /   330 /   355    50    200 /   226 /   251    51
    clk      macro fakeram_256x64            8   370 /   382 /   395    25    262 /   275 /   290    28
    clk      flops u_fetch                1358   298 /   340 /   403   105    193 /   224 /   281    87
    clk      flops u_hyp                  7565   279 /   319 /   379    99    179 /   207 /   258    79
    clk      flops u_mac                  5723   264 /   320 /   380   116    170 /   209 /   258    89
    clk      all sinks                         skew  139   sram early  18   skew  120   sram early  11

Two causes stand out. Registers behind the clock gates arrive about 15 ps earlier than the
free registers on the median and up to 60 ps earlier on the MAC result store, because the
tree builder hangs the gates on early taps. The latest registers (390 to 403 ps) sit along
the north edge between the line buffers, behind level-six nets of up to 71 fF that reach
across about 400 um to their leaf buffers.

Global routing
--------------

Global routing had no overflow after its extra iterations. The worst paths on its
parasitics end in single long wires. A BUFx10 repeater drove 41 fF (about 230 um) from the
accumulators to the result store, 215 ps on one net, and the capture clock of the result
store (behind ``u_mac.u_out_gate``) arrived 63 ps ahead of the launch. After hold repair
(282 cells) the second global route detoured other nets to clear overflow. A BUFx2
(``place14730``) then drove 53 fF, with 335 ps of slew and 500 ps in the next gate, and the
worst slack fell from -156 ps to -290 ps. Slack on global-route parasitics therefore moved
by over 100 ps between two routes of the same placement. Setup repair on these parasitics
made no move in 15 minutes, so setup waits for the ECO on extracted wires, which repairs
slew and capacitance first.

Detailed routing
----------------

Detailed routing started from the second global route, below the usual slack floors, so
that the pass could be completed; the route stage's floors are now 300 ps setup and 50 ps
hold. It runs on twelve threads and took 29.6 GB. Violations fell quickly at first and then
by about a tenth an iteration of two to four minutes, with jumps back up at iterations 17,
25 and 33::

    iteration    0       1       2      3      4      6      8      11     15   20   30   38
    violations   57,818  14,118  12,484 4,564  3,365  2,480  1,945  1,358  914  764  612  556

After thirty-eight iterations (three hours) the count was still between 556 and 805,
and the run was stopped unfinished, so the pass has no routed database, GDS, views or
sign-off run. Such a tail points at hot spots rather than at the whole die. The global-route
adjustments of 0.2 on M2 to M4 leave the global router most of the tracks, so it packs M2
(42% used) and the detailed router finds too little room near the pins. The next pass
raises them to 0.5, 0.4 and 0.3 and makes global placement routability-driven, and judges
both at global route.

Changes judged at global route
------------------------------

While the pass was routed, four changes were taken through placement, the tree and global
routing from the same synthesis and floorplan: global placement routability-driven as well
as timing-driven, repeaters on every wire over 100 um (``repair_design
-max_wire_length 100``), delay buffers ahead of the clock gates whose registers arrive
early, and global-route adjustments of 0.5, 0.4 and 0.3 on M2, M3 and M4. The flow now
holds all four.

=================================  ==================  ===================
figure                             routed pass         with the changes
=================================  ==================  ===================
placed WNS / TNS at SS             -5.8 ps / -37 ps    -0.7 ps / -1.1 ps
after the tree, WNS / TNS at SS    -28.5 ps / -3.2 ns  -38.3 ps / -1.2 ns
after the tree, hold at FF         +8.7 ps             -22.8 ps
clock skew at SS / FF (1)          139 / 120 ps        119 / 109 ps
global route, WNS / TNS at SS      -156 ps / -77 ns    -337 ps / -27 ns
same, hold at FF                   -48.6 ps            -72.5 ps
after hold repair and a second     -290 ps / -146 ns   -214 ps / -43 ns
global route, WNS / TNS at SS
same, hold at FF                   -36.6 ps            -57.1 ps
=================================  ==================  ===================

(1) estimated wires after the tree; the right-hand figure was taken with the gate buffers
and the repeaters in, before the placer was made routability-driven.

The total negative slack on global-route parasitics fell to a third. The gate buffers (25)
took 20 ps off the skew at SS. The worst paths are still single nets of 200 to 400 ps. One
of them (``net9003``, from a BUFx10 at x = 182 um to loads at x = 288 to 303 um, all at
y = 69 um) was routed 327 um long: its guides climb 58 um north, around the east column of
the template store, and back, changing layer about forty times. The macros block M1 to M4,
and M6 is the only horizontal layer over them, so nets that cross the template store east
to west detour around it. The cure lies in the floorplan and in keeping the MAC result
logic on one side of the store, and is the first item of the next pass.

Hold repair after the tree stopped with RSZ-0064 at -22.8 ps at FF on a scan input
(``u_mac.g_acc[0].first``, pin SI) after 141 cells, where the routed pass had needed 816
and met hold. The failing path runs straight from ``u_mac.acc[0][5]``, behind the clock
gate ``u_mac.u_acc_gate``, to the scan input of a free register, whose clock arrives 43 ps
later at FF. That gate got no delay buffer, because the mean arrival of its registers was
not ahead of the free registers' median: its branch spreads too widely for one delay at the
gate. Why the hold repair gave up on a path with over 800 ps of setup slack has not been
read yet. A likely cause, not checked, is that ``u_mac.acc[0][5]`` also drives the
setup-critical result-store logic, so a delay at its output would break setup there; a
delay cell on the scan input alone (``insert_buffer -load_pins``) would not.
