Majorca-SPE clock tree
======================

Two clocks enter the block at the south edge. ``clk`` runs at 1.0 GHz in
functional mode and at 100 MHz in scan shift. It clocks every core flop, the
62 clock gates (``ICGx2_ASAP7_75t_L`` behind ``spe_clock_gate``) and the 16
SRAM clock pins. ``ring_clk`` runs at 200 MHz, or 100 MHz in shift, and
clocks only the ring node. The block has no clock mux, so both modes use the
same tree, and the modes differ only in the clock periods and in the scan
enable, held at 0 in functional mode and at 1 on the scan flops in shift.

Trees are built by ``flow/cts.tcl`` after placement, the setup repair of the
placement stage and the stitching of the scan chains.

Tree construction
-----------------

OpenROAD's tree builder makes one tree for each clock root and one below
every clock gate, with sink clustering. The clock gates are built as sinks
of the register tree (``-no_insertion_delay``). Otherwise the builder puts
the 62 gates on a macro tree of their own, three levels deep, and pads every
other branch with delay buffers up to the latest gated branch, which set
the insertion delay of every free register.

=================  ===================================================
setting            value
=================  ===================================================
root buffer        ``BUFx12f_ASAP7_75t_SL``
tree buffers       ``BUFx4_ASAP7_75t_SL``, ``BUFx8_ASAP7_75t_SL``,
                   ``BUFx12f_ASAP7_75t_SL``
wire model         M5 resistance and capacitance (``set_wire_rc -clock``)
routing layers     M5 and M6
non-default rule   ``clock_double``: the layer's minimum width, twice its
                   spacing
=================  ===================================================

The buffers are SLVT because the insertion limit of 350 ps must hold at the
slow corner across the whole die. They are a few hundred cells and count
towards the SLVT share like any other cell. The platform models clock wires
at 51 ohm/um, but M5 has 19 ohm/um, so the tree is sized with the M5 values.

The tree builder applies no rule of its own (``-apply_ndr none``). The
``clock_double`` rule is assigned after timing repair to the trunk nets, the
clock nets that drive only clock buffers and clock gates (321 nets in the
fourth pass). The repair steps are unreliable on nets that carry a
non-default rule, and with the rule on all 1,598 clock nets global routing
could not clear its overflow.

============  =============  ===============  ===============
layer         direction      width (um)       spacing (um)
============  =============  ===============  ===============
M5            vertical       0.024            0.048
M6            horizontal     0.032            0.064
============  =============  ===============  ===============

The specification's architecture asks for double width as well as double
spacing. That width is not legal on these layers: the kit's width table for
M5 lists 24, 120, 216 nm and on, and its rule deck forbids any even multiple
of the minimum width on M5 and M6 (M5.W.3, M6.W.3). The second routed pass
used the double width; 654 of its 670 detailed-routing violations were Rect
Only on those trunks, and the rule deck reported 138 M5.AUX.3, 78 M5.W.3 and
14 M6.W.3 errors on them. From the third pass the rule keeps the minimum
width and doubles the spacing only; the double width stays an open item.

Wide leaves
-----------

The tree builder does not keep every leaf within its cluster diameter, and it
leaves some leaf buffers of gated branches far from their flops. After the
tree, each leaf whose flops span more than 40 um (half-perimeter) gets a copy
of its buffer, fed from the same net and placed at the centre of the far half
of the flops, until every leaf fits. A leaf that fits but whose buffer stands
more than 40 um from its flops gets the buffer, and the dummy loads beside
it, moved to the centre of the flops. Only leaves are split, because splitting
trunk nets raised the load on the nets above them and made insertion and skew
worse (runs/clock_leaves.rst).

Trunk buffers and stray registers
---------------------------------

Where a branch point falls on a macro, the tree builder legalizes its buffer
beside the macro and away from the leaves that it drives. A last-level trunk
buffer that stands more than 20 um from the centre of its leaf buffers is
moved there, with its dummy loads. A register that the builder left on a
trunk net, a leaf stage ahead of the others, joins the nearest leaf.

Gated branches
--------------

Each clock gate is hung on the register tree through a ``BUFx4_ASAP7_75t_SL``
of its own (``clkbuf_gate_N``), placed at the tap that clocks the gate at the
free registers' median less the latency of the gate's own subtree. The tap
is the latest buffer pin within 80 um that is not later than that time, or
within 160 um if none is, and the tap buffer and its wire are reckoned at
35 ps plus 0.45 ps per um. Nets that clock a gate are not used as taps.
After that, each gate whose registers still arrive on average ahead of the
median gets a chain of ``BUFx2_ASAP7_75t_SL`` cells (about 16 ps each)
ahead of its clock pin, in two passes with fresh timing between them. The
free registers' median is taken over the registers of ``clk`` only.

SRAM clock pins
---------------

The 16 SRAM clock pins (``fakeram*/clk`` and the register file's ``rclk``
and ``wclk``) are found by master and pin name. Left on the clock net, they
would be gathered on a macro tree of their own and clocked far ahead of the
flops. They are therefore disconnected before the tree is built. Each then
gets a ``BUFx12f_ASAP7_75t_SL`` of its own beside the macro, fed from the net
that feeds the leaf buffer nearest to the macro's pin edge, so it is clocked
about one buffer delay ahead of the flops around it. Hung on that net
directly, each pin's 25 fF and its wire slowed every leaf on the net, and the
flops below it arrived up to 105 ps after the median. The earlier clock
helps the 240 ps derated read path and the hold checks on the SRAM inputs.
An SRAM clock pin may arrive at most 30 ps before the mean of the flops.

Timing after the tree
---------------------

Once the tree exists, ``::clock_tree_built`` is set and the constraints are
read again. The clocks are then propagated, and every port budget counts
from the register that sits at the mean clock arrival. Setup and hold are
repaired at SS and FF together with 10 ps margins, and the repaired cells
are legalized by detailed placement.

Hold repair buffers a driver for all of its loads. Where that would break
setup on another load it gives up (RSZ-0064), as on ``u_mac.acc[0][5]``,
which feeds the setup-critical result store and, behind the clock gate
``u_mac.u_acc_gate``, the scan input of a free register whose clock arrives
43 ps later at FF. ``mend_hold_inputs`` (``flow/hold.tcl``) then puts an
``HB4xp67`` delay cell ahead of each input pin that still fails hold, as long
as that pin's own setup slack is at least 150 ps, for up to four rounds. It
runs after the hold repair of the tree stage and of the global-route stage.

Limits and measurement
----------------------

=====================================  ============================
rule                                   limit
=====================================  ============================
insertion delay at every sink          at most 350 ps
skew of a clock over all its sinks     at most 80 ps
SRAM clock pin before the flop mean    at most 30 ps
=====================================  ============================

The limits hold at SS and FF in both modes. ``scripts/clock_table.tcl`` times
every sink of one mode by group (each SRAM kind, and the flops of each unit by
its hierarchy prefix) and fails when a limit is missed. ``make clock-table``
runs it in both modes on one stage (``CHECK_STAGE``, the final layout by
default), and ``scripts/clock_table_rst.tcl`` then joins the two modes into
the hand-off table ``views/clock_table.rst``. That table gives the minimum,
median and maximum insertion delay of each group at SS and FF, the skew over
all sinks of each clock, and the SRAM clock pins' arrival against the mean of
the flops, and marks each limit met or missed. Its header names the commit of
the checkout, the pass (``PASS_NAME``, which ``make signoff`` passes on) and
the database and SPEF that were read. The target fails after the table is
written when a limit is missed, and also when a mode's run left no complete
records. The table is committed after each pass and is not edited by hand.

On the final layout the target reads the extracted wires of the hand-off
views (``CHECK_SPEF``). On earlier stages it estimates the wires from
placement and leaves the joined table in the stage's build folder. Placement
estimates put every clock pin of the fourth pass's routed database 25 to
90 ps later than the extraction.

OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1,
so the shift constraints hold 1 on the scan flops' ``SE`` pins and leave the
gates' ``SE`` pins free. The table reads the constraints of each mode as they
are, and the tree and its delays are the same in both modes.

Measured trees
--------------

The fourth pass (runs/fourth_pass.rst) built its tree with the wide-leaf
split but before the gates joined the register tree, and without the tap
buffers, the SRAM clock buffers and the trunk moves. On its final database, with the extracted
wires of the views, both modes gave the same table. The figures rest on the
fake SRAMs' typical-only views and are estimates. Insertion delay is given
as minimum, mean and maximum in ps, skew as the spread within the group.

=========  ========================  ======  ================  =====  ================  =====
clock      group                     sinks   SS insertion      SS     FF insertion      FF
                                             min/mean/max      skew   min/mean/max      skew
=========  ========================  ======  ================  =====  ================  =====
clk        ``fakeram7_64x256``       6       278 / 294 / 303   26     182 / 200 / 208   26
clk        ``fakeram_256x64``        8       292 / 311 / 322   31     197 / 216 / 226   29
clk        ``fakeregfile_64x64``     2       312 / 312 / 312   0      216 / 216 / 216   0
clk        flops at the top level    956     293 / 310 / 333   40     192 / 202 / 217   25
clk        ``u_fetch``               1,358   293 / 308 / 352   59     191 / 203 / 239   49
clk        ``u_hyp``                 7,565   289 / 305 / 341   51     187 / 199 / 229   42
clk        ``u_intake``              1,667   290 / 297 / 329   38     187 / 194 / 216   29
clk        ``u_mac``                 5,723   273 / 305 / 342   69     176 / 199 / 230   54
clk        ``u_ring``                173     298 / 307 / 310   12     198 / 207 / 209   12
clk        ``u_sign_out``            33      301 / 307 / 314   13     193 / 198 / 206   13
clk        ``u_tmpl_gen``            1,577   289 / 307 / 329   40     187 / 199 / 218   31
ring_clk   flops at the top level    13      103 / 107 / 118   15     65 / 69 / 79      13
ring_clk   ``u_ring``                73      98 / 102 / 118    20     63 / 66 / 78      15
=========  ========================  ======  ================  =====  ================  =====

Over all sinks of ``clk`` the skew is 79 ps at SS and 63 ps at FF, and the
SRAMs arrive 27 ps (SS) and 17 ps (FF) ahead of the mean of the flops. The
latest sink, ``u_fetch.left_addr[3]`` at 352 ps (with eight more
``u_fetch`` registers within 1.5 ps of it), misses the insertion limit by
2 ps. The sign-off run of that pass passed its clock slew (32 ps at TT)
and port skew (45 ps at SS) limits.

The fifth pass (runs/fifth_pass.rst) routed the present tree. On its final
database with the extracted wires of the views, both modes gave the same
table (views/clock_table.rst): flops arrive at 229 to 303 ps at SS and 148 to
206 ps at FF, the SRAM clock pins at 257 to 298 ps and 170 to 206 ps, and
the skew over all sinks of ``clk`` is 74 ps at SS and 58 ps at FF, with the
SRAMs 17 ps (SS) and 9 ps (FF) ahead of the flops' mean. Every limit is met.
The latest sinks are ``u_hyp`` registers. The sign-off run passed clock slew
(36 ps at TT) and port skew (21 to 23 ps). On the third pass's placed
database with estimated wires this tree stage had given 343 ps and 78 ps
at SS (runs/cts_trial.rst).

What sets the insertion delay
-----------------------------

The figures in this section were read with OpenSTA at SS in the ``func``
mode, with the constraints' late derate, at every pin along the clock path
of each sink. A cell's share is the delay from its input to its output pin
and a wire's share is the rest. Two databases were read. The fourth pass's
final database, with the SPEF of its views, holds the tree that the clock
table above measures. The fifth pass's clock tree stage database holds the
present tree (gates on the register tree, taps, SRAM clock buffers and moved
trunk buffers). It is not routed, so its wires are estimated from placement,
and its figures are estimates; on the fourth pass the estimates put every
clock pin 25 to 90 ps later than the extraction.

The clock port ``clk`` is on the south edge at (155.0, 0.0) um. The die
centre, (165.2, 103.2) um, is 113 um from the port, measured along the axes.
The tree builder puts the root buffer at the centre of the sinks, so every
path starts with about 112 um of unbuffered wire, driven by the port's
modeled driver (``BUFx4_ASAP7_75t_L``). That first wire and the root buffer
take 82 ps of the present tree's 302 ps median, before the first branch.

=====================================  ==========================  ==========================
figure                                 fourth pass, final,         fifth pass, tree stage,
                                       extracted wires             estimated wires
=====================================  ==========================  ==========================
flops, min / median / max (ps)         273 / 304 / 352             258 / 302 / 343
SRAM clock pins, min / median / max    278 / 312 / 322             286 / 314 / 339
skew over all sinks (ps)               79                          85
farthest flop, SRAM pin from the port  306 um, 362 um              314 um, 362 um
buffers to a flop, min / median / max  8 / 11 / 13                 5 / 8 / 9
clock gates on a flop's path           0 or 1                      0 or 1
buffers to a free register             11                          8
arrival after the first branch buffer  117 ps (four buffers)       82 ps
cell and wire share, mean over flops   233 ps and 72 ps            213 ps and 89 ps
tree path to a flop, median            321 um, 1.8 times the       319 um, 1.8 times the
                                       direct distance             direct distance
latest flop                            ``u_fetch.left_addr[3]``,   ``u_hyp.u_tree.``
                                       352 ps                      ``first_pipe[0]``, 343 ps
=====================================  ==========================  ==========================

On its estimated wires the present tree has 85 ps of skew at SS, over the
80 ps limit, and its latest sink is 7 ps inside the insertion limit. Routed
and extracted, the fourth pass's figures came out lower than their
estimates.

A free register of the present tree is eight buffers deep: the root, six
levels of the builder's H-tree and a leaf. Of the 19,052 flops, 9,311 are
free and the rest sit below one clock gate, reached through the root, one or
two trunk levels, a ``BUFx4`` or ``BUFx8`` tap, up to three ``BUFx2`` delay
buffers, the gate and two or three buffers below it. No path crosses two
gates. Each SRAM clock pin is eight buffers deep, its own ``BUFx12f``
included. The stages of the free registers split as follows (fifth pass, mean
over the 9,311 free registers).

=====  =============================  ===========  ===========
stage  buffer                         wire (ps)    cell (ps)
=====  =============================  ===========  ===========
0      root, ``BUFx12f``, 18 loads    49.1         32.5
1      ``BUFx12f``                    5.7          23.7
2      ``BUFx12f``                    8.4          25.3
3      ``BUFx12f``                    8.3          22.8
4      ``BUFx12f``                    7.3          21.9
5      ``BUFx12f``                    4.2          23.5
6      ``BUFx12f``                    5.8          26.2
7      leaf, ``BUFx8``, 16 flops      3.5          32.5
sink   flop clock pin                 0.7          -
total                                 92.3         208.4
=====  =============================  ===========  ===========

The cells take about 70% of the delay, at 22 to 33 ps a stage, so the depth
of the tree sets the median. Apart from the first wire, each wire adds 4 to
8 ps. The flow times clock nets with ``set_wire_rc -clock -layer M5``
(``load_design`` in ``flow/lib.tcl``, which the tree stage calls), 19.3 ohm
and 0.172 fF per um, and the clock nets are routed on M5 and M6. On the
fourth pass's latest path the router laid 285 um of M5, 303 um of M6 and
48 um of M7, and the port's net 93 um of M5 and 30 um of M6. M6 has 11.9 and
M7 12.5 ohm per um. The ``clock_double`` spacing is seen only by the
extraction.

All 62 gate taps hang on the top three levels of the register tree: 16 on
the root's net (beside its two tree buffers), 42 on the four nets of the
first level and 4 on the second. Their input pins, and the trunk wire out to
them, load the stages that every register passes through. With the taps
disconnected, the free registers' mean arrival falls from 301 to 280 ps, so
the taps cost each free register about 21 ps.

The latest sinks of the present tree are 16 control registers of
``u_hyp`` (``u_tree``, ``u_walk``, ``u_min``) on one leaf,
``clkbuf_leaf_383_clk``, at 343 ps. Their tree path is 457 um long for a
direct distance of 227 um: the H-tree runs east to x = 261 um, back west and
north to the last trunk buffer at (191, 184) um, and then 82 um back south to
the leaf buffer, which stands at its flops at (231, 142) um. The last two
wires take 35.5 ps against about 10 ps on a typical path. In the fourth pass
the latest sinks were ``u_fetch`` registers below
``clkbuf_leaf_209_clk_regs``, whose input net (``clknet_6_31_0_clk_regs``,
11 leaves) also carried both clock pins of the register file
``u_fetch.u_left.u_macro`` (25 fF each). That leaf's input wire took 37 ps
for 31 um and the leaf itself 44 ps. The present tree gives each SRAM clock pin
a buffer of its own, which removes this cause.

Proposals for the next tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes below were tried one at a time on the fifth pass's tree stage
database in a session of its own, by editing the tree in memory and timing
it again on estimated wires at SS. None of them is in the flow. The gains are
the measured differences, and each is an estimate.

=========================================  ==========  ==========  ==========
change, fifth pass tree stage              median      latest      skew
                                           flop (ps)   sink (ps)   (ps)
=========================================  ==========  ==========  ==========
present tree                               302.0       343.4       85.1
taps behind side buffers (proposal 1)      290.3       337.9       91.2
clock wires with M6's RC (proposal 2)      287.5       316.4       73.0
H-tree level 3 taken out (proposal 3)      300.4       335.8       77.6
``BUFx16f`` at the port                    297.9       339.2       85.2
leaf buffers as ``BUFx12f``                301.3       344.3       82.1
11 far leaves on the nearest trunk         301.9       340.7       82.5
=========================================  ==========  ==========  ==========

Three changes are proposed for the next tree.

1. Take the gate taps off the register tree's trunk. Each trunk net that
   carries taps gets one ``BUFx12f`` beside its driver, and the taps hang on
   that buffer's net, so the stages that every register passes keep only
   their tree loads. The extra stage on the gated branches replaces one
   ``BUFx2`` delay buffer. Tried with seven side buffers and 55 delay buffers
   removed, the median fell by 12 ps and the latest sink by 5 ps. The gated
   branches were not balanced again in that trial, so the earliest sink
   moved 12 ps earlier and the skew rose. The tree stage's own balancing of the
   gated branches follows the tap step, so about 12 ps on the median and
   5 ps on the latest sink are expected. The bound is the 21 ps that the
   free registers gain with the taps disconnected.

2. Route the long trunk wires on M6 and M7 instead of M5 and M6. M6 and M7
   have 11.9 and 12.5 ohm per um against 19.3 on M5, and the first wire from
   the port to the root (112 um, vertical) is the longest in the tree. Timing
   every clock wire with M6's resistance and capacitance lowered the median
   by 15 ps and the latest sink by 27 ps. The router already lays about half
   of the trunk on M6, so about half of that, 7 ps on the median and 13 ps on
   the latest sink, is expected on routed wires. M7 also carries the grid's
   straps every 5.4 um, so its free tracks must be checked first.

3. Take out level 3 of the H-tree. Its eight ``BUFx12f`` drive two loads
   each and cost about 22 ps of cell and 7 ps of wire. With their loads moved to
   the level above, the latest sink fell by 8 ps and the skew from 85 to
   78 ps, back under the limit, while the median moved by 2 ps. The loads
   above grow, so the gain is expected on the latest sinks only, about
   8 ps.

The others gained less than 5 ps. A ``BUFx16f`` at the port saves 4 ps,
because the first wire's own resistance and capacitance (2.2 kohm and 19 fF
over 112 um of M5) stay as they are. Larger leaf buffers load the trunk as much as they speed the
leaf. Moving the 11 leaves of the free tree that stand more than 40 um from their
driver, and have a nearer last-level trunk buffer, to that buffer saves
3 ps. The trials did not route, and none of them ran
hold or setup repair.
