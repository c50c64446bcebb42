Trial of the clock tree and global routing
==========================================

Before the shorter register paths were in, the placed netlist of commit 213ab68 was taken
through the clock tree and global routing with setup repair left out, to try the later
stages of the flow. Each setting below was judged on that database.

Clock tree
----------

Clock arrivals at the registers at SS with estimated wires (ps), over 17,794 sinks of clk:

=================================================  =====  =====  =====  =====  ==============
settings                                            min    p1     p50    p99    clock buffers
=================================================  =====  =====  =====  =====  ==============
clusters of 16 within 30 um (the flow's)            265    294    332    398    1,536
same, balanced levels, buffers every 60 um          338    347    423    495    1,719
clusters of 24 within 40 um, two levels, balanced   291    300    338    424    1,163
=================================================  =====  =====  =====  =====  ==============

The tree builder hangs the 58 clock gates on a tree of their own and balances it against
the register tree with delay buffers at the root. After hold repair and legalization the
latest register stood at 484 ps, behind a leaf buffer of 182 ps whose input net spread over
about 400 um. The clock tree therefore stays open against 80 ps of skew and 350 ps of
insertion.

Hold repair on the first setting needed 11,258 BUFx2 cells (821 um2) with the platform's
list of barred cells, and 5,459 HB delay cells (557 um2, 3% of the cell area) with the HB
cells freed for hold repair alone. The flow now frees them there.

Global routing
--------------

With the double-width rule on all 1,598 clock nets, global routing dropped the rule one net
at a time to clear overflow and had not finished after an hour, when it was stopped. With
the rule taken off, five congestion iterations gave::

    M2   401   M4   357   M5   157   M6   1632   total 2552    (adjustment 0.25 on M2 to M7)
    M2    19   M4    18   M5    40   M6    546   total  625    (adjustment 0.10 on M2 to M7)

The overflow stood over and beside the east template-store column (x 180 to 220 um,
y 0 to 120 um). The macros block M1 to M4, so M6 is the only horizontal layer over them, and
the lane and tree nets that cross from the channel to the east pile up there. ``scan_en``
was one unbuffered net of 17,943 pins.

Changes that followed: the double-width rule only on the 284 trunk nets of the tree; a
16 um gap between the two macros of each store column and a 10 um strip below them, for
routes that cross on M2 and M4; adjustments of 0.2 on M2 to M4 and 0.1 on M5 to M7; and
the flow times ``scan_en`` free, so that it gets its buffer tree.

Not run on the trial: detailed routing, fill, GDS and sign-off.
