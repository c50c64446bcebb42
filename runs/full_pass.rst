First pass through the clock tree and global routing
====================================================

The RTL of commit 596d42b (shorter register paths) was taken through the flow at commit
14ea27f with ``make route ROUTE_SETUP_FLOOR_PS=100``: synthesis, floorplan, global
placement with scan, repair, clock tree, hold repair and global routing. Detailed routing,
fill, GDS, the hand-off views and the full sign-off run were not reached in this pass.

==================================  ==========  ==========  ==========  ==========  =========
stage                               WNS SS      TNS SS      hold SS     hold FF     overflow
==================================  ==========  ==========  ==========  ==========  =========
synthesis, no wires                 +79 ps      0           -           -           -
placement, after repair_design      -493 ps     -826 ns     -           -           -
placement, after repair_timing      -48 ps      -9.6 ns     -           -           -
placement, legalized (the gate)     -57.9 ps    -10.1 ns    -           -           -
clock tree, repaired                -23.9 ps    -1.6 ns     +17.1 ps    +8.4 ps     -
global route                        -212 ps     -52 ns      -121 ps     -131 ps     0
global route after hold repair      -234 ps     -73 ns      +2.0 ps     -21.8 ps    0
==================================  ==========  ==========  ==========  ==========  =========

Synthesis gave 128,547 cells and 17,311 um2. The die follows the netlist at 54% and 1.6:1,
320.0 x 200.0 um; placed utilization is 55.4% (19,621 um2 of cells and taps, 15,189 um2 of
macros, 62,808 um2 of core). The placed worst slack at SS with scan flops, clock gates, OCV
and uncertainty is -57.9 ps, 5.8% of the period, against a target of 5%. The worst paths::

    path   -57.9 ps  depth 24  u_mac.g_acc[6].first -> u_mac.r_store[1][550]
    path   -48.1 ps  depth 25  u_hyp.u_lanes.keep[24] -> u_hyp.lane_value[881]
    path   -47.7 ps  depth 20  u_hyp.u_tree.twin_hex[69] -> u_hyp.cost_pair[20]

The result-store path ends behind about 120 ps of wire repeaters, because the store sits
near the lanes that read it and far from the accumulators.

Clock tree
----------

After the tree the worst path was a clock-gate enable (``u_mac.u_out_gate``, -264 ps): the
gates hang on an early tree of their own and their enables come from late registers.
Setup repair took it to -23.9 ps. Hold repair with the HB cells inserted 7,395 cells
(754 um2, 3.7% of the cell area, limit 10%); SLVT is 17.3% of instances (limit 32%)
(``scripts/cell_shares.tcl`` on the tree's database). The insertion and skew table in func
mode (``make clock-table CHECK_STAGE=cts``, estimated wires)::

    clk      macro fakeram7_64x256           6   312 /   339 /   358    46    204 /   234 /   248    44
    clk      macro fakeram_256x64            8   334 /   364 /   387    53    230 /   260 /   281    50
    clk      macro fakeregfile_64x64         2   362 /   362 /   363     0    259 /   259 /   259     0
    clk      flops u_fetch                1358   290 /   338 /   401   111    188 /   222 /   279    91
    clk      flops u_hyp                  7565   289 /   320 /   376    87    187 /   209 /   256    69
    clk      flops u_mac                  5723   268 /   314 /   377   108    175 /   205 /   257    82
    clk      all sinks                         skew  133   sram early   8   skew  106   sram early   5
    ring_clk all sinks                         skew    4   skew    4

Insertion (up to 401 ps at SS) and skew (133 ps at SS, 106 ps at FF) miss 350 and 80 ps;
the SRAM clocks are 8 ps early at most. The shift-mode table was not made.

Global routing
--------------

With the wider store-column corridors and the rule on the trunk nets, global routing
finished without overflow in 8 minutes (usage 23%, M2 43%). Repair inside
``global_route -start_incremental`` then stopped with GRT-0229 (an edge usage of 65535).
The route stage now repairs hold on global-route parasitics and routes again. The second
global route left setup at -234 ps and hold at -21.8 ps at FF, below the stage's floor,
and detailed routing did not start. Setup on global-route parasitics is about 210 ps worse
than on placement estimates, so the next pass needs setup repair on those parasitics or an
ECO after detailed routing.

Second round of RTL changes
---------------------------

A further round shortened the placed paths in the RTL without adding a cycle (result
register beside the MAC accumulators, Booth products in carry-save form, carry-save cost
trees, one-hot selects at the ports). The bench passed with the same figures, but the
placed worst slack came out at -68.5 ps (legalized, ``u_hyp.u_tree.walked_pair``) against
-57.9 ps, with 21% more area in the hypothesis engine. It was not taken into the design.
