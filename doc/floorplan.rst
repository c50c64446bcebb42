Majorca-SPE floorplan
=====================

The block is a rectangle of 1.6:1 at 54% utilization. Its core is inset by
1.08 um (four rows) on every side. The fifteen SRAM macros are placed by
``flow/floorplan.tcl`` from the data flow of the engine: the template store
sits in the middle with the hypothesis lanes between its pin faces, the
coefficient banks sit at the west next to the intake and the MAC array, and
the line buffers stand along the north edge above the neighbor fetch. The
script finds each macro by its master and its place in the hierarchy, and
every position is taken from the core edges or the die's vertical axis, so
the rules below hold for any size.

The picture below is drawn by ``make picture``
(``scripts/floorplan_picture.py``) from the DEF of the final database of the
release 1.1 candidate pass (run record Release 1.1 candidate pass), and shows
the macros by role with their pin edges in dark grey, the standard cells
shaded by density, the M8 and M9 supply straps and the spare cells in green,
without signal routing.

.. image:: ../runs/floorplan.png
   :alt: floorplan of the release 1.1 candidate pass with the macros named by role and the spare cells

Outline
-------

Utilization counts the standard cells (taps included, fill and decap
excluded) and the macros over the core. The die height ``h`` solves
``(1.6 h - 2 m)(h - 2 m) = A`` for the core margin ``m`` of 1.08 um and the
core area ``A = (cells + macros) / 0.54``, and is rounded up to 0.5 um. The
width is 1.6 times the height.

Until RTL freeze the floorplan step took the cell area from the synthesized
netlist. At RTL freeze the outline was fixed from the routed design of the
second routed pass (runs/signoff_pass.rst), whose repair, hold and clock
buffers the netlist does not hold. ``scripts/outline.tcl`` printed the
figures from that routed database:

=======================  ==================  ==============================  ==========================
quantity                 plan                routed design, second pass      fixed outline
=======================  ==================  ==============================  ==========================
standard cells           7,600 um2           20,907.2 um2 (150,833 cells,    -
                                             taps included)
macros                   15,189 um2          15,188.6 um2                    -
core at 54%              42,200 um2          66,844.0 um2                    -
die                      260.0 x 162.5 um    320.0 x 200.0 um (from the      330.4 x 206.5 um,
                                             synthesized netlist)            68,227.6 um2
utilization of the die   54%                 57.5% of a 62,808 um2 core      54% (target)
=======================  ==================  ==============================  ==========================

The floorplan now sets the die to 330.4 x 206.5 um. The second routed pass
itself ran on the 320.0 x 200.0 um die of the netlist, so its layout and
figures are of that die; the fixed outline applies from the third pass on.

``scripts/outline.tcl`` prints these figures for a built database and holds
the database's own die and core to the targets. It fails when the
utilization is more than 2 points from 54% or the width over height more
than 0.05 from 1.6. The tolerance covers the rounding of the die and the
core and the taps and repair buffers that arrive after the floorplan.

Macro placement
---------------

All macro pins lie on one vertical edge on M4, at the west edge in the N
orientation. A macro is therefore placed in N (pins west) or FN (pins east)
so that its pins face the logic that uses them. Positions are the lower-left
corners after the placer has put the pins on the M4 track grid.

======================  ==================  ==============  ===========  ================
macro                   instance            x, y (um)       orientation  pins face
======================  ==================  ==============  ===========  ================
template store 0 (TS0)  ``u_tmpl_store``    109.45, 73.92   FN           channel (east)
template store 1 (TS1)  ``u_tmpl_store``    109.45, 11.09   FN           channel (east)
template store 2 (TS2)  ``u_tmpl_store``    187.70, 73.92   N            channel (west)
template store 3 (TS3)  ``u_tmpl_store``    187.70, 11.09   N            channel (west)
coefficient bank 0      ``u_coef_bank``     16.08, 73.92    FN           MAC array (east)
coefficient bank 1      ``u_coef_bank``     16.08, 11.09    FN           MAC array (east)
line buffer 0           ``u_fetch.g_line``  1.08, 163.15    FN           pair channel
line buffer 1           ``u_fetch.g_line``  31.80, 163.15   N            pair channel
line buffer 2           ``u_fetch.g_line``  81.04, 163.15   FN           pair channel
line buffer 3           ``u_fetch.g_line``  111.76, 163.15  N            pair channel
left buffer             ``u_fetch.u_left``  161.01, 177.17  N            west gap
line buffer 4           ``u_fetch.g_line``  201.89, 163.15  FN           pair channel
line buffer 5           ``u_fetch.g_line``  232.61, 163.15  N            pair channel
line buffer 6           ``u_fetch.g_line``  281.85, 163.15  FN           pair channel
line buffer 7           ``u_fetch.g_line``  312.57, 163.15  N            pair channel
======================  ==================  ==============  ===========  ================

The positions are those of the fixed 330.4 x 206.5 um outline, read from the final
database of the fourth pass.

Template store
~~~~~~~~~~~~~~

The four store macros form a 2x2 cluster centred on the die's vertical axis.
The west column is mirrored so that all four pin faces look into one channel
of 45 um between the columns. Lane ``i`` holds its 16 bits in macro
``i / 16``, so the lanes, the template and twin registers and the first
levels of both cost trees are placed in that channel beside their macro, and
the 1,024-bit read does not leave it. The cost trees finish east of TS2 and
TS3 next to the running minimum.

The channel width follows from the logic it must hold at no more than 55%
local density. With 2 um halos on both faces the channel leaves 41 um of rows
over the cluster height of 109.6 um (two macros of 46.8 um and a 16 um gap),
which is 4,494 um2. At 55% that takes 2,471 um2 of cells, against about
1,855 um2 for the lanes, the template register, the add and subtract, the
absolute values and the first tree level, before the twins. A channel of
30 um would leave 2,490 um2 and run at 75%.

The macros block M1 to M4, so over a store column only M6 runs east. The
16 um gap between the two macros of a column and the 10 um strip below the
cluster carry the lane and tree nets that cross the east column on M2 and M4.
With a 6 um gap and a 5 um strip, global routing overflowed on M6 over the
east column by about 1,600 (runs/route_trial.rst). The strip also holds the
ring node, the scan ports and the clock entry. The band between its top
and the line-buffer row holds the fetch logic (42.4 um from the top of the
store cluster to the row on the fixed outline).

Coefficient banks
~~~~~~~~~~~~~~~~~

The two banks stand at the west, level with the store rows, with their pins
to the east. The space between their halo and the TS0 and TS1 halos holds the
intake, the candidate select, the MAC array and the template generator. A
15 um strip is left between the banks and the west core edge, so that the
west port pins on M4 can climb to M5 and M6 before they cross the banks, and
so that the rows in it reach an M5 strap and hold a tap column. A 6 um strip
left rails that no strap joined (PSM-0069 on VDD after global placement).

Line buffers
~~~~~~~~~~~~

The eight line buffers stand flush with the north core edge in four facing
pairs. The two macros of a pair share one pin channel of 14 um, which carries
their 278 signal pins down to the fetch logic. The pairs and the left buffer
are spaced evenly along the row. The left buffer
stands between the second and third pairs with its pins to the west, where
the gap gives it its own escape. The row is placed one M4 pitch below the
core edge, because the placer rounds macro positions to the M4 grid and could
otherwise push a macro past the core.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

Every macro has a 2 um halo: the rows are cut 2 um short of it on all sides.
In front of each pin face a soft placement blockage 3 um deep starts at the
edge of the halo and runs the full height of the macro. It keeps global
placement out of the pin escapes, and lets repair and clock buffers in.

Pins
----

The pins are placed by edge on M4 (west and east) and M5 (north and south),
at least two tracks apart, each interface over the stretch of edge nearest
its logic. Stretches are fractions of the edge's length, counted from its
south or west end, so they scale with the die.

==============================  =====  ================  ==========================
ports                           edge   stretch           logic nearby
==============================  =====  ================  ==========================
``coef_*``                      west   0.025 to 0.357    intake, banks
``pred_*``                      west   0.382 to 0.714    fetch (prediction intake)
``nbr_*``                       north  0.269 to 0.731    fetch, line buffers
``sign_*``                      east   0.246 to 0.615    running minimum, sign out
``scan_*``                      south  0.077 to 0.423    scan chain ends
clocks and resets               south  0.469 to 0.531    clock entry
``ring_in_*``, ``ring_out_*``   south  0.731 to 0.962    ring node
==============================  =====  ================  ==========================

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Signals route on M2 to M7 and clocks on
M5 and M6, so M8 and M9 carry only the supplies, and the M9 straps are the
block's supply pins.

=======  =============  ==========  ==========  ==========================================
layer    direction      width (um)  pitch (um)  use
=======  =============  ==========  ==========  ==========================================
M1, M2   rails          0.018       0.54        standard-cell rails
M5       vertical       0.12        5.4         straps over the logic
M6       horizontal     0.288       10.8        straps over the logic and the macros
M7       vertical       0.544       5.4         joins M6 to M8
M8       horizontal     1.6         21.6        mesh
M9       vertical       1.6         21.6        mesh and block supply pins
=======  =============  ==========  ==========  ==========================================

The macros are reached through their M4 supply pins, which run across the
whole macro. A macro grid for each master places M5 straps over the macro
body and connects them down to M4 and up to M6. No strap runs over the pin
edge, so the M4 pin escapes are free to climb.

==================  ==========  ==================  =================
master              pitch (um)  clearance (um)      straps per supply
==================  ==========  ==================  =================
fakeram7_64x256     5.4         3.0                 6
fakeram_256x64      4.8         3.0                 3
fakeregfile_64x64   1.2         1.0                 6
==================  ==========  ==================  =================

The register file of the left buffer is 8.36 um wide. With the 3 um
clearance of the SRAMs it got a single strap a supply, and the sign-off run
of the second pass read 8.2% of static drop on VDD and 9.2% on VSS at that
macro, against about 1.5% at every other macro. Its grid therefore keeps
1 um from the pin edge and places a strap every 1.2 um.

The third pass had the six straps and M7 every 21.6 um, and still read 6.7%
on VDD and 6.6% on VSS at the register file, with the cells around it at
2.6% or less and the line buffer at the east end at 6.4%. The drop lies
between each macro and the M7 straps: a macro draws 7 to 9 mW through the
two or three M6 straps that cross it, and these run up to 10 um to the next
M7 strap. With the macros' power alone on the grid of the placed database,
OpenROAD's solver read 6.9% at the register file with M7 every 21.6 um, 4.0%
every 10.8 um and 2.9% every 5.4 um, with the sign-off command's layer
resistances and supply points. M7 therefore runs every 5.4 um from the
fourth pass on, whose sign-off run read 2.8% on VDD and 2.9% on VSS, still
at the register file, within the 3% limit (runs/fourth_pass.rst). M6 keeps
its pitch, because it is the only horizontal signal layer over the macros.

The core grid keeps out of the 2 um halo. M6 reaches M8 through the M7
straps. Vias from M6 to M7 use a cut pitch of 0.078 um and
vias from M8 to M9 one of 0.114 um, because the default via arrays break the
V6 spacing rule and the M9 wire rules.

The second routed pass had no M7 straps: its M5 straps climbed to M8 in one
stack of vias. The stack's M6 and M7 pads were as tall as an M8 strap is
wide (1.6 um), and the sign-off DRC deck found 256 breaks of the M6 width
limit of 0.64 um (M6.W.2) and 54 of the V7 enclosure rule (V7.M7.EN.1) on a
filled copy of the placed database. The same deck found neither on the grid
with M7 straps, filled and without logic. The fix applies from the next
pass on.

The platform gives M8 and M9 no resistance, so the flow sets them to
8.4e-3 and 8.9e-3 ohm a square for its own grid checks.

Placement
---------

Every flop is mapped to a non-scan DFFHQN by synthesis and is replaced in the
floorplan step by the SDFH of the same size and threshold flavor. Until the
chains are stitched, SE is tied to ``scan_en`` and SI to the flop's own D
net, so each flop keeps its function in both modes and ``scan_en`` already
has its real fanout.

Global placement runs at a target density of 0.60. The scan chains are then
stitched from the placed positions, and ``repair_design`` fixes slew,
capacitance and long wires. ``repair_timing`` repairs setup on the worst
fifth of the failing endpoints with ideal clocks, and detailed placement
legalizes the result. The synthesis buffers stay in the netlist, because
removing them all before placement left ``repair_design`` with thousands of
nets of high fanout and it did not finish.

The placement stage fails when a constraint query matches nothing, when
``check_setup`` reports an unconstrained endpoint or an unclocked register
other than a spare flop, when a macro
lies outside the core, overlaps another or is not in N or FN, or when a
supply pin or grid shape is unconnected.

Scan chains
-----------

``flow/scan.tcl`` stitches 16 chains after global placement. Chain ``i``
runs from ``scan_in[i]`` through its flops to ``scan_out[i]``. Chains 0 to 14
hold the flops on ``clk``, and chain 15 holds those on ``ring_clk`` alone, so
no chain crosses between the clocks. The flops of ``clk`` are sorted by x and
cut into 15 vertical stripes of equal count, chain 0 at the west. Within a
stripe the chain climbs the western half from south to north and comes back
down the eastern half, so both of its ends lie near the south edge, where the
scan pins are. The ring chain follows the same path over the ring node.

The scan flop has only QN, so each flop inverts the data it shifts. A chain
with an odd number of flops inverts from end to end. A chain must not end on
a synchronizer's first stage (``meta`` in ``spe_sync``, ``meta_n`` in
``spe_reset_sync``), because ``scan_out`` would then carry a possibly
metastable value to the port. Such a flop trades places with the nearest
ordinary flop before it. The stitching writes ``scan_chains.txt`` next to
the placed database, with the clock, length and inversion of each chain
followed by its flops from ``scan_in`` to ``scan_out``.

Synthesis ties the unused ``scan_out`` bits low through one net that also
holds other constant inputs low and carries the name of ``scan_out[0]``. When
the ports are taken off it, the net is renamed, because a netlist written
with both names would drive ``scan_out[0]`` twice.

``scripts/scan_shift.py`` checks the chains on a netlist. It builds cell
models from the slow-corner Liberty files with Yosys (the clock gate's model
is ``sim/ICGx2_ASAP7_75t_L.v``), shifts a random pattern through all 16
chains at once in Icarus with ``scan_en`` high, and finds the length and the
inversion of each chain from the delay and polarity at which the pattern
reappears at ``scan_out``. It fails when a chain shows no such delay or when
the figures differ from the chain file.

Spare cells
-----------

The block carries spare cells so that a fix after tape-out can be made in
metal and vias alone. ``flow/spares.tcl`` places them in a stage of its own
after global placement and scan stitching, before placement repair and the
clock tree, so that repair and the tree are built around them.

The core is cut into tiles of 20 x 20 um. Every tile that holds at least
1 um2 of standard cells gets one spare group for each started 140 um2 of
logic, so that the dense tiles over the hypothesis lanes, the cost trees and
the MAC array get two or three groups and the sparse tiles one. A tile with
several groups is cut into as many vertical strips, and each group starts at
the area-weighted centre of the logic in its strip. A tile with less than
1 um2 of logic gets one group at the centre of that logic only where the
centre lies more than 32 um from every group of the other tiles, because a
few cells alone in a tile were otherwise up to 40 um from a spare. Detailed
placement then legalizes the groups with the rest. Every group has the same mix, which
follows the netlist. The release 1.1 synthesis maps to 19,138 flops, 14,897
XNOR2 and 5,992 XOR2, 18,413 inverters and buffers, 14,273 NAND2 and NOR2,
32,279 AND-OR and OR-AND gates (5,854 of them inverting) and 17,315 AND and
OR gates, and a fix in a datapath, a decode or a register needs those
functions. A group provides them in inverting form,
which composes any function with the inverters, and one scan flop of the
core's only kind.

=============  =====  ===================  =========================================
cell           count  area (um2)           use
=============  =====  ===================  =========================================
INVx2          2      0.058 each           polarity, small logic
BUFx2          1      0.073                drive, delay
NAND2x1        2      0.087 each           gating, decode
NOR2x1         2      0.087 each           gating, decode
AOI21x1        1      0.117                and-or terms, muxing
OAI21x1        1      0.117                or-and terms, muxing
XOR2x2         1      0.160                adder, parity and compare bits
XNOR2x2        1      0.160                adder, parity and compare bits
SDFHx1         1      0.365                a new state bit
TIELOx1        1      0.044                ties every input of the group
=============  =====  ===================  =========================================

A group of 13 cells takes 1.50 um2. All cells are LVT, the flavor of the
core's flops. Every input of a group, the flop's clock, data, scan input and
scan enable included, is tied to the group's own tie-low net
(``spare_CC_RR_K_low``), and every output is open. The gates, the tie cell
and the tie net are dont_touch. The flops are not, because a dont_touch flop
stops the clock-tree builder, and they are off the tree with their clock pin
on the tie net. Instances are named ``spare_CC_RR_K_ROLE`` by tile column,
tile row, group and role. The spare flops are left out of the scan chains
and of the chain rule of the floorplan check by the prefix ``spare_``, and
the placement gate allows them, and only them, among the unclocked
registers.

=============================  ================  ======================================
quantity                       release 1.1 pass  source
=============================  ================  ======================================
groups                         228               spares stage, ``spares.txt``
spare cells                    2,964             floorplan check (``spare_area``)
spare area                     342.4 um2         floorplan check (``spare_area``)
share of the logic at the      1.81%             floorplan check (``spare_area``)
spares stage
greatest distance from any     32.9 um           floorplan check (``spare_distance``)
standard cell to a spare of
each kind
=============================  ================  ======================================

The figures are those of the spares stage of the release 1.1 pass. The
floorplan check fails when the mix or the count of groups differs from the
rule, when the spares take less than 1% or more than 2% of the logic area
without spares, when any kind lies more than 40 um from a standard cell
(measured on 2 um bins, with the bin's half diagonal added), when an input
is not on its group's tie net or an output drives a load, when a spare
flop is reached from a clock, or when the dont_touch marks differ from the
above. CI's placement without the timer gives up to 37.6 um. The greatest
distances lie at the sparse logic between the line buffers along the north
edge, and the rest of the logic is within about 20 um of every kind.

Metal revision ties
~~~~~~~~~~~~~~~~~~~

The eight bits of the metal revision in ``REVISION`` (interface description,
Registers) come from ``spe_metal_revision``: each bit has a tie-high and a
tie-low cell, and only the one that the revision selects drives the bit. The
module instantiates the cells, so synthesis neither folds the constant into
the read multiplexer nor merges it with the die's tie net. The spares stage
places the 16 cells side by side in one row next to the register file's
read logic, low and high of each bit abutting, and fixes them with
dont_touch. Stepping a bit moves its load from one cell's output to its
neighbour's, a change of a short wire and its vias.

Measured size
-------------

The first synthesis of the complete RTL gave 168,786 cells (20,990 um2) and
did not fit the planned outline. The frozen RTL (9e8617c) gives the figures
below, 2.7 times the specification's estimate of about 48,000 instances and
2.3 times the planned cell area, which is why the die is larger than the
plan's. The sign-off ceiling is 144,000 synthesized cells. The count by unit
and its causes are given in the specification, section Cell count.

=====================================  ================  ================  ==================
quantity                               planned           first synthesis   frozen RTL
=====================================  ================  ================  ==================
standard-cell instances                about 48,000      168,786           129,813
of which buffers from synthesis        -                 13,373            8,833
flops                                  not planned       18,081            19,138
standard-cell area from synthesis      7,600 um2         20,990 um2        17,405 um2
die                                    260.0 x 162.5 um  336 x 210 um      330.4 x 206.5 um
=====================================  ================  ================  ==================

The die for the first synthesis was a scratch outline for placement trials.
The die of the frozen RTL is the outline fixed at RTL freeze (Outline).

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan. It fails on any of the following.

==================  ==========================================================
check               rule
==================  ==========================================================
outline             width over height within 1% of 1.6
utilization         at most 60% after placement and repair
macro_count         4 store macros, 2 banks, 8 line buffers, 15 in all
macro_orientation   N or FN, store pins towards the channel, bank pins east,
                    line buffers in facing pairs from west to east
halo                no row within 2 um of a macro
pin_keepout         a soft blockage 2 um from every pin face, full height
pin_sides           every signal port on its edge as in the pin table
channel_width       45 um between the store pin faces, within 5 um
channel_density     cells between the store pin faces at most 55% of the rows
routing_layers      signal and clock layers end at M7, no signal wire or pin
                    above M7
scan_chains         every flop but the spares is a scan flop on exactly one of
                    16 chains from ``scan_in[i]`` to ``scan_out[i]`` (through
                    buffers), chain 15 on ``ring_clk`` and the others on
                    ``clk``, chains 0 to 14 within one flop of each other in
                    length, no chain ending on a synchronizer's first stage,
                    no spare flop on a chain
spare_*             the spare rule (Spare cells) and the revision ties, eight
                    abutting pairs, fixed, dont_touch, one cell of each
                    driving its bit
==================  ==========================================================

The utilization limit of 60% leaves room for the repair buffers on top of
the 54% outline target.
