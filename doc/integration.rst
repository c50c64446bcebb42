Majorca-SPE integration
=======================

The codec of the camera and video SoC carries two Majorca-SPE engines, one per
4K60 pipe.
Each is the same flat hard macro ``majorca_spe`` on ASAP7, with its own data
ports, clocks, resets and scan ports. The two engines share only the register
ring, which addresses a node by its hop count, so they are identical and need
no strap. The views in views/ are those of the count repair pass (run record
Error count repair), the layout of the RTL with the mended ``ERROR_COUNT``
(commit 3343946), which is release 1.2 once signed off; its abstract and pin
order equal release 1.1's byte for byte, and its Liberty files, constraints
and netlist are new. Its whole sign-off run (``make signoff
SIGNOFF_ARGS=--record`` at commit d33c0ba on that build) printed SIGNOFF PASS;
its release run is not made. Release 1.1's views, the repair pass's, are those
of tag ``v1.1`` (commit b300eb2, run record Release 1.1), and release 1.0's
those of tag ``v1.0`` (run record Release 1.0). The checks that were not made are listed
under What was not run. Figures that change from one pass to the next are kept in
one table under Figures, with the run that made each, and the sections below
refer to it.

============================  ==================================  ==========================================
view                          file                                contents
============================  ==================================  ==========================================
abstract                      ``views/majorca_spe.lef``           outline, signal pins on M4 and M5, supply
                                                                  pins on M9, obstructions
timing models                 ``views/majorca_spe_ss.lib``,       one cell at SS, TT and FF, ``func`` mode
                              ``_tt.lib``, ``_ff.lib``            (Models)
constraints                   ``views/majorca_spe_func.sdc``,     ``func`` and ``shift`` modes as the views
                              ``views/majorca_spe_shift.sdc``     step read them, written back by OpenSTA,
                                                                  without the port drivers
pin order                     ``views/majorca_spe.pins``          edge, layer, centre and port of every
                                                                  signal pin
constraints, source           ``constraints/majorca_spe.sdc``     the source of the above, ``func`` and
                                                                  ``shift``
netlist                       ``views/majorca_spe.v.gz``          gate-level netlist, no fill or tap cells,
                                                                  ``gzip -n``
SPEF, GDS                     ``build/flow/views``,               built by ``make views`` and ``make
                              ``build/flow/final``                signoff``, not committed for their size
============================  ==================================  ==========================================

Placement
---------

Outline
~~~~~~~

The block is a rectangle of 330.4 x 206.5 um (68,227.6 um2), with its origin at
the lower-left corner (``CLASS BLOCK``, ``FOREIGN majorca_spe 0 0``). The
outline was fixed at RTL freeze, and the sign-off configuration holds it as a
goal (``die_area_um2`` at most 68,228). The core is inset 1.08 um, four rows, on
every side, and the signal pins sit on the die edge. Two instances take
136,455.2 um2 of the parent.

Orientation
~~~~~~~~~~~

The views describe the block in the N orientation, and the abstract has no
``SYMMETRY`` statement. ASAP7 runs M4 horizontally and M5 and M9 vertically,
so the M4 pins on the west and east edges, the M5 pins on the north and south
edges and the M9 supply straps keep their directions only in N, S, FN and FS.
A turn by 90 degrees would leave every pin on a layer that runs along its edge
and the supply straps across the parent's M9. S, FN and FS move the interfaces
to the opposite edges. Inside the block they change nothing, but every figure
in this document was taken in N. The pin edges follow the data flow: the
coefficient and prediction producers to the west, the neighbor writes from the
north, the entropy stage to the east, and the ring, scan, clocks and resets at
the south.

Pins
~~~~

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep at the die
edge, on M4 at the west and east and on M5 at the north and south. Within a
group the pins are 0.096 um apart, two tracks. The bits of a bus are not in
index order, because the pin placer put each pin next to its logic, so the
parent's wiring must follow the pin order file and not the bus index. The
table summarizes views/majorca_spe.pins. Positions are pin centres, measured
from the south end of the west and east edges and from the west end of the
north and south edges.

=====  =====  ====================================================  =====  =====================
edge   layer  ports                                                 pins   stretch (um)
=====  =====  ====================================================  =====  =====================
west   M4     ``coef_valid``, ``coef_ready``, ``coef_hdr[31:0]``,   290    y 45.948 to 73.692
              ``coef_data[255:0]``
west   M4     ``pred_valid``, ``pred_ready``, ``pred_first``,       167    y 93.084 to 109.020
              ``pred_tag[3:0]``, ``pred_data[159:0]``
north  M5     ``nbr_valid``, ``nbr_ready``, ``nbr_data[153:0]``     156    x 164.796 to 179.676
north  M5     ``nbr_data[159:154]``                                 6      x 241.020 to 241.500
east   M4     ``sign_valid``, ``sign_ready``, ``sign_data[31:0]``   34     y 101.628 to 104.796
south  M5     ``scan_in[15:0]``                                     16     x 25.500 to 26.940
south  M5     ``scan_en``, ``scan_out[15:0]``                       17     x 138.204 to 139.740
south  M5     ``clk``                                               1      x 155.004
south  M5     ``ring_clk``, ``rst_n``, ``ring_rst_n``               3      x 165.084 to 165.276
south  M5     ``ring_in_*``, ``ring_out_*`` (22 pins)               22     x 241.596 to 243.612
=====  =====  ====================================================  =====  =====================

The six bits ``nbr_data[159:154]`` are the upper bits of the last sample field
of a neighbor write, which the engine ignores (interface description, Neighbor
writes). They carry no logic and were placed apart from their bus.

Obstructions, halo and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M8 over the whole outline. M9 has no obstruction
and holds only the supply pins, so the parent may cross the block on M9
between the straps, and on no lower layer; it reaches the signal pins only
from outside the edge. The views ask for no
halo in the parent, but its wiring needs room at the pin groups, the densest
being the 290 coefficient pins in 27.7 um of the west edge.

Inside the block every SRAM has a 2 um halo, and a soft placement blockage
3 um deep lies in front of each pin face (floorplan document, Halos and
keep-outs). Both belong to the block and need nothing from the parent.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

The block owns every layer over its outline. Signals route on M1 to M7 and
the clock trees on M5 and M6, and no signal wire or pin lies above M7 (the
sign-off limits set ``top_layer = "M7"``). M1 and M2 carry the cell rails, M5,
M6 and M7 the straps over the logic and the macros, and M8 and M9 the main
mesh (floorplan document, Power grid). The supply pins are the M9 straps of
that mesh.

=====  =====  ======  ==========  ==========  =======================  ===================
pin    layer  straps  width (um)  pitch (um)  left edges (um)          extent in y (um)
=====  =====  ======  ==========  ==========  =======================  ===================
VDD    M9     15      1.6         21.6        7.48 to 309.88           1.071 to 205.209
VSS    M9     16      1.6         21.6        4.28 to 328.28           1.071 to 205.209
=====  =====  ======  ==========  ==========  =======================  ===================

Because M8 is obstructed over the block, the parent's mesh crosses it on M9
alone, and lands on the M9 strap shapes or keeps its spacing to them.

The static drop is measured on the block alone by the ``ir`` check of the
sign-off run, at the power of the workload run, with the fake SRAMs at the
estimated macro power of the sign-off limits: 4 mW per ``fakeram_256x64``,
6 mW per ``fakeram7_64x256`` and 3 mW per ``fakeregfile_64x64``, 71 mW for the
15 macros. The drop and the power of the last pass are under Figures. The
block's limit is 3% per rail, and the last pass used nearly all of it, at the
left-neighbor register file. The parent's grid adds its own drop ahead of the
M9 pins, and drops at the two levels add, so the share of each level must be
settled before the parent's grid is designed.

Clocks
------

Both clocks enter at the south edge. The block has no clock mux, so one tree
serves both modes, and the modes differ only in the periods and in the scan
enable, which ``func`` holds at 0 and ``shift`` at 1 (Crossings and
exceptions).

============  ===============  ==============  ============================================
clock         ``func``         ``shift``       sinks
============  ===============  ==============  ============================================
``clk``       1.0 GHz          100 MHz         every core flop, 62 clock gates, the 16 SRAM
                                               clock pins
``ring_clk``  200 MHz, async   100 MHz         the ring node
============  ===============  ==============  ============================================

Either clock may run below its ``func`` frequency, at any ratio to the other.

Insertion
~~~~~~~~~

The trees inside the block put the registers well behind the clock pins, by
the insertion under Figures (the clock table, per sink group, at SS and FF).
The parent must balance its own tree to the block's registers and not to the
pin: the insertion is the latency that the parent adds behind each clock pin,
as the pin's insertion delay in its clock tree and as source latency where it
times the block from constraints. The Liberty models carry clock-tree arcs of
their own, which differ from the table (Models).

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the engine's registers
(interface description, Port timing). ``constraints/majorca_spe.sdc`` sets
each delay against the reference that ``at_mean_arrival`` returns, and
the SDC views write it as ``-reference_pin`` on the clock pin of one register
at that arrival. Which register that is follows from the clock tree of each
build, so these notes name none: the reference pins are those of
``views/majorca_spe_func.sdc`` and ``views/majorca_spe_shift.sdc`` of the same
make. A ready wire takes the figure of its interface. The ``func`` mode sets
these delays.

=====================  ======================================  ============  =========  =========
interface              ports                                   clock         max (ps)   min (ps)
=====================  ======================================  ============  =========  =========
coefficients           ``coef_*``, in and out                  ``clk``       450        0
prediction boundary    ``pred_*``, in and out                  ``clk``       550        0
neighbor writes        ``nbr_*``, in and out                   ``clk``       500        0
sign words             ``sign_*``, in and out                  ``clk``       400        0
register ring          ``ring_in_*``, ``ring_out_*``           ``ring_clk``  2,000      0
scan, chains 0 to 14   ``scan_en``, ``scan_in[14:0]``,         ``clk``       300        0
                       ``scan_out[14:0]``
scan, chain 15         ``scan_in[15]``, ``scan_out[15]``       ``ring_clk``  1,500      0
core reset             ``rst_n``, input delay                  ``clk``       300        0
ring reset             ``ring_rst_n``, input delay             ``ring_clk``  1,500      0
=====================  ======================================  ============  =========  =========

The scan ports and the resets take 30% of their clock's period in either mode,
and in ``shift`` every port takes 30% of the 10 ns period, 3,000 ps. An input
delay of 450 ps means that a producer must deliver each bit to the engine's
pin within 450 ps of the clock edge at the engine's registers, the parent's
wire included. The minimum of 0 means that a change launched at an edge must
not reach the pin before that edge reaches the engine's registers. An output
delay of 450 ps leaves the consumer 450 ps of the period, its setup included.
The neighbors build to the same clock limits as the engine (insertion at most
350 ps, skew at most 80 ps), so their registers see the edge in the same
window and these budgets hold across the boundary.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries
5 fF in the block's constraints. The views are written without the drivers,
because the parent adds its own. Uncertainty is 30 ps for setup and 10 ps for
hold on both clocks. Cells and nets are derated by 5% early and late, and the
SRAM cells by 10% (early 0.90, late 1.10).

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

The SDC names the two clocks in no clock group. Each path between them is
bounded by ``set_max_delay -ignore_clock_latency`` to one ``clk`` period
(1,000 ps in ``func``, 10,000 ps in ``shift``) in both directions and has
``set_false_path -hold``. Every such path ends on the first stage of an
``spe_sync`` synchronizer or on handshake data held stable while its request
or acknowledge is high. Each reset pin reaches only the first stage of its
own ``spe_reset_sync``, is bounded to one period of its clock in the same way
(1,000 ps for ``rst_n``, 5,000 ps for ``ring_rst_n`` in ``func``) and has no
hold check. A parent that times the block's netlist must keep these bounds.
An asynchronous clock group between ``clk`` and ``ring_clk`` would remove
them.

In ``func``, ``scan_en`` is held at 0 by case analysis on the port. In
``shift`` the case analysis holds 1 on the ``SE`` pin of every scan flop but
the spare flops, and leaves ``scan_en`` and the ``SE`` pins of the 62 clock
gates free. OpenSTA passes no clock edge through an ICG whose ``SE`` is held
at 1, so a constant on the port would leave every register behind a gate
without a setup or hold check. ``scan_en`` is therefore timed in ``shift``
into the clock gates' ``SE`` pins, with the 3,000 ps of every ``shift`` port,
and its paths to the scan flops end on the held pins. The layout flow, in a
mode of its own, gives ``scan_en`` five ``clk`` periods (5,000 ps) of maximum
delay and no hold check.

``views/majorca_spe_shift.sdc`` carries the constant as one
``set_case_analysis`` line for each held ``SE`` pin, named as in the netlist
view. A parent that times the block's netlist in ``shift`` must hold these
pins under the block's instance, and must not hold ``scan_en`` or the scan
enable that drives it at 1 by case analysis, which would stop the clock at
the block's gates.

Resets
------

Both resets are active low and asynchronous at the pins. No ASAP7 scan flop
has an asynchronous reset, so each pin goes through a two-register synchronizer
on its own clock and is used synchronously. The domain's logic sees the reset
from the third rising edge after the pin falls to the second after it rises,
and each ready and valid output is gated with the synchronized reset. The
edges at which the ports stop and take beats again are given in the interface
description, section Resets. Each domain's reset is also synchronized into the
other domain.

==============  ============  ==========================  =================================================
pin             clock         synchronizer                also seen by
==============  ============  ==========================  =================================================
``rst_n``       ``clk``       ``u_rst_sync``              the ring node, through ``u_ring.u_node.u_core_rst_sync``
``ring_rst_n``  ``ring_clk``  ``u_ring_rst_sync``         the core's register file, through ``u_ring.u_regs.u_ring_rst_sync``
==============  ============  ==========================  =================================================

A reset acts only while its clock runs, since the pin is sampled on the
clock. The specification sets no minimum pulse width. A pulse that covers
two rising edges of its own clock is certain to act (2 ns for ``rst_n`` and
10 ns for ``ring_rst_n`` in ``func``). A shorter pulse may be missed, which the
engine tolerates: design review finding S1 covers a 4 ns core reset that
``ring_clk`` never sees. The shortest pulses in the testbench are 4 ns of
``rst_n`` (run ``ring``) and three ``ring_clk`` cycles of ``ring_rst_n`` (run
``reset_ring``).

The specification imposes no order of release. A reset of one domain alone
leaves the other running, and each outcome is defined below. At power-up the
testbench holds both resets low for twelve ``clk`` cycles, releases
``ring_rst_n`` first and ``rst_n`` about four ``ring_clk`` cycles later.

Core reset
~~~~~~~~~~

``rst_n`` clears every block in flight, with no sign word for it, the port
registers, the admission state and the registers of the ring
(``ADMIT_LIMIT`` returns to 40, the counters and ``SCRATCH`` to 0). After the
reset both west ports discard beats until a first beat, then pair the streams
by tag and drop the older block where the tags differ.

The line buffers and the left buffer are not cleared. Their contents are
invalid after a core reset, so before a block uses a neighbor the producer
must write its word again or clear the matching availability flag in the
coefficient header.

The ring keeps running through a core reset and forwards frames for the other
node. The ring node answers every access with response 2 (core in reset, no
access made) while the core is in reset. An access whose request is pending
when the reset acts also ends with response 2, and a write that took effect
before the reset is undone by it. A core that leaves reset and finds a request
already raised acknowledges it with response 2 and makes no access, so a core
reset too short for ``ring_clk`` to see cannot hang the ring.

Ring reset
~~~~~~~~~~

``ring_rst_n`` clears the ring node with any frame it holds, and the core keeps
running. A register access that the core has already made stays made, and its
answer is lost with the frame. The core takes a new request only after it has
seen the request low, so a ring reset never creates or repeats an access.
After the reset the node discards bytes until a first byte.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. The ring master's output feeds the
first engine's ``ring_in_*``, that engine's ``ring_out_*`` feeds the second
engine's ``ring_in_*``, and the second engine's ``ring_out_*`` returns to the
master. Each link is a valid and ready channel with an 8-bit byte and a
first-byte flag, and ``ring_in_ready`` and ``ring_out_ready`` carry the
backpressure. Every node of the ring therefore runs on the same
``ring_clk``.

A frame is six bytes: hop, command and four data bytes. A node forwards a
frame with hop 255 unchanged and any other nonzero hop less one, and answers
a frame with hop 0, so the first engine after the master is hop 0 and the
second is hop 1. A node holds one frame at a time. The frame format, the
response codes and the registers are given in the interface description,
Register ring.

Each engine's constraints assume 2,000 ps outside its ring ports. Two engines
wired face to face do not meet that by construction, since each side may
use up to 3,000 ps of the 5,000 ps period inside. The parent must time each
link between two nodes on the models of both.

Scan
----

Every flop but the spare flops is a scan flop on one of 16 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the flops of ``clk``,
cut into vertical stripes of equal count, and chain 15 holds the flops of
``ring_clk`` alone, so no chain crosses between the clocks. The SRAMs are not
in the chains, and no chain ends on the first stage of a synchronizer.

The scan flop has only QN, so each flop inverts what it shifts and a chain of
odd length inverts from end to end. The chain file that the scan stitching
wrote at global placement (``scan_chains.txt`` beside that database, not
committed) gives the lengths below for the count repair pass, 19,573 flops in
all; the 234 spare flops are on no chain.

=================  ============  ======  ===========
chains             clock         flops   end to end
=================  ============  ======  ===========
0 to 6, 8 to 13    ``clk``       1,299   inverted
7 and 14           ``clk``       1,300   straight
15                 ``ring_clk``  86      straight
=================  ============  ======  ===========

``scan_en`` selects the mode. At 0 every scan flop takes D and every clock
gate follows its enable. At 1 the chains shift and every clock gate is open,
since ``scan_en`` is the gates' test enable. The test program must hold
``scan_en`` at 1 through every shift cycle, clock both ``clk`` and
``ring_clk`` at no more than 100 MHz, and drive ``scan_in`` and sample
``scan_out`` within the 30% of the period that the ``shift`` mode gives every
port. A full load takes 1,300 shift cycles, those of the longest chains.
Capture, with ``scan_en`` at 0, is timed by the ``func`` mode at up to 1.0 GHz
on ``clk`` and 200 MHz on ``ring_clk``. At the scan flops the change of
``scan_en`` between shift and capture is timed only by the layout flow's bound
of 5,000 ps and not at sign-off, so the program should change it at least
5 ns ahead of the next clock edge.

``scripts/scan_shift.py`` shifted a random pattern through all 16 chains of the
final netlist of the count repair pass for 1,500 cycles (200 more than the
longest chain), with ``scan_en`` at 1, both clocks pulsed together at 100 MHz
and the resets and data inputs left undriven. It found every chain's length
and inversion as the chain file gives them (run record Error count repair).

Spare cells and metal revision
------------------------------

From release 1.1 the block carries spare cells for a change in metal and
vias alone: 234 groups of 13 cells on a 20 um tile grid, denser where the
logic is denser, each with two inverters, a buffer, two NAND2, two NOR2, an
AOI21, an OAI21, an XOR2, an XNOR2, one SDFHx1 and a tie-low on every input
(floorplan description, Spare cells). Every kind lies within 40 um of any
standard cell. The spares are named ``spare_*``, their outputs are open, and
they appear in the netlist view as cells without a load.

The spare flops are off the scan chains and off the clock tree. A spare flop
that a metal change takes into use gets its clock from a nearby leaf of the
tree and stays out of the chains, so it is an unscanned flop. Its scan
enable and scan input stay on the tie-low, so it captures D in both modes,
and a test program must treat its state as unknown after a shift. The scan
check counts and names such flops.

``REVISION`` (address 6) reads the release in bits 15:8 and the metal
revision in bits 7:0, 0 as release 1.2 is drawn. Each bit is driven by one
of two abutting tie cells, ``u_ring.u_regs.u_revision.g_bit[N].u_high`` and
``.u_low``. To step the revision, each bit that changes has its load moved
from the one cell's output to the other's, in metal and vias. A part can
then tell its metal revision by a register read.

Models
------

The 15 SRAMs are the ASAP7 platform's fake macros (``fakeram_256x64``,
``fakeram7_64x256``, ``fakeregfile_64x64``), which have a typical view only.
Every corner reads that view, and the constraints derate the macros by 10%
early and late. Every timing figure of the block rests on these views and is
an estimate, and so are the Liberty models built from them.

``flow/views.tcl`` writes the Liberty files with OpenSTA's
``write_timing_model`` from the final database, one corner a session, on the
extracted wires of the TT extraction and in ``func`` mode without port
drivers. Each file holds one cell, ``majorca_spe``, with the following.

==================================  ===========================================================
held                                in the Liberty files
==================================  ===========================================================
clock pins                          ``min_clock_tree_path`` and ``max_clock_tree_path`` on
                                    ``clk`` and ``ring_clk``
data inputs                         ``setup_rising`` and ``hold_rising`` on every input,
                                    against ``clk``, or ``ring_clk`` for the ring inputs and
                                    ``scan_in[15]``, as scalars
outputs                             ``rising_edge`` arcs, delay and transition over loads of
                                    1.44 to 92.16 fF, against the same clocks
resets                              ``setup_rising`` only, on ``rst_n`` and ``ring_rst_n``
scan ports                          ``scan_in`` and ``scan_out`` arcs of the ``func`` mode,
                                    ``scan_en`` at 0
pin capacitance                     on every pin
area                                36,181.9, which is not the die area
corners                             SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
==================================  ===========================================================

They do not hold:

* the ``shift`` mode, or any arc on ``scan_en``, which the ``func`` mode holds
  at 0;
* the crossings between ``clk`` and ``ring_clk``, which stay inside the block
  under its own bounds;
* hold, recovery or removal checks on the resets;
* setup and hold as a function of input slew, or output delay as a function of
  clock slew;
* power of any kind, ``pg_pin`` groups or voltage maps (``VDD`` and ``VSS``
  appear as plain input pins of zero capacitance);
* ``max_transition`` or ``max_capacitance`` on any pin;
* the port drivers of the block's constraints.

The typical view of the fourth pass was written on ideal wires and its arcs
were faster than the fast view's. From the fifth pass the typical session
reads the extracted SPEF back, and its clock-tree arcs lie between the slow
and fast views (Figures). The clock-tree arcs lie below the clock table's
latest insertion, because the model reports the tree's path to the ports'
registers, not to every sink.

What was not run
----------------

The views are those of the count repair pass, whose whole sign-off run
printed ``SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` (run record Error count repair). The following were
not made or not judged.

* The release run (``signoff run --release``) was not made on this build.
* The DRC deck ran on 143 of the die's 714 windows in each of three draws
  on the count repair pass's GDS (the default, seeds 2 and 3), which may
  overlap. The rest are unchecked.
* The antenna check reported not applicable, so no antenna check was made.
  ``frozen``, ``levels``, ``faults`` and ``record`` were not applicable either.
* LVS checked that every pin and port extracted from the GDS is on its net
  of the database (metal traced to the cells' pins), not the devices inside
  the cells.
* Equivalence (synthesis to final netlist) and the RTL comparison hold
  ``scan_en`` at 0 and leave the 16 ``scan_out`` outputs out. In the RTL
  comparison 298 of 61,063 compare points, in ``u_hyp.u_tree``, rest on
  20,000 random cycles, not on a proof.
* Timing used one set of RC rules for the slow and the fast corner; power
  came from an activity run without cell delays, so it holds no glitch
  power; the drop is static with ideal supplies at the M9 pins.
* The routing check held the nets of the clock's non-default rule to the
  LEF's spacing, not to the rule's double spacing.
* The clock trunks have the minimum width with double spacing. The
  architecture's double width is not legal on M5 and M6 in this kit.
* The Liberty models cover the ``func`` mode only.
* Power is the workload's at TT, and the drop rests on the estimated macro
  power. Neither was run at another corner or on the parent's grid.
* Release 1.0's ``shift`` mode held ``scan_en`` at 1 on the port, so no
  register behind the 62 clock gates had a setup or hold check in ``shift``.
  The repair pass holds the scan flops' ``SE`` pins instead and times them
  (Figures).
* The change of ``scan_en`` was not timed at sign-off, and no test patterns
  or fault coverage exist. The scan check shifted the chains only.
* Hold at FF is +5.1 ps on the block alone. Flat timing of a parent with
  this netlist and SPEF was not run; its hold inside the block can read a
  few picoseconds worse than the block alone, so a parent should time the
  block flat at FF or allow that margin.
* Nothing was run with two instances. There was no parent placement, timing
  or drop analysis, and the testbench's second ring node is a model, not a
  second engine.

Figures
-------

Every figure is from the count repair pass: its flow on the RTL of commit
3343946 with release 1.1's scripts, and its whole sign-off run, ``make signoff
SIGNOFF_ARGS=--record PASS_NAME="count repair pass"`` at commit d33c0ba on
that build (run record Error count repair, runs/signoff.csv). The clock table is views/clock_table.rst, written by
``make clock-table`` on that pass's final database with the views' SPEF; it
gave the same figures in ``func`` and ``shift``. Every timing and power figure
rests on the typical-only SRAM views and is an estimate.

==========================================  ================  ================  ================  ====================
figure                                      SS                TT                FF                source
==========================================  ================  ================  ================  ====================
``clk`` insertion, flops, min / max         233 / 302 ps      -                 153 / 209 ps      clock table
``clk`` insertion, medians of flop groups   265 to 289 ps     -                 175 to 199 ps     clock table
``clk`` insertion, SRAM pins, min / max     260 / 302 ps      -                 173 / 210 ps      clock table
``clk`` skew over all sinks                 69 ps             -                 57 ps             clock table
SRAM pins ahead of the flop mean            14 ps             -                 8 ps              clock table
``ring_clk`` insertion, min / max           92 / 106 ps       -                 59 / 71 ps        clock table
``ring_clk`` skew                           14 ps             -                 12 ps             clock table
``clk`` clock-tree arcs, min / max          188.9 / 265.9 ps  150.9 / 216.0 ps  130.6 / 191.0 ps  Liberty files, rise
``ring_clk`` clock-tree arcs, min / max     62.7 / 79.5 ps    51.6 / 65.8 ps    45.7 / 58.7 ps    Liberty files, rise
port skew                                   24 ps             23 ps             24 ps             ``clocks``
clock slew                                  -                 41 ps             -                 ``clocks``
setup slack, ``func``                       +9.2 ps           +126.2 ps         +177.2 ps         ``slack``
setup slack, ``shift``                      +5.03 ns          +5.41 ns          +5.61 ns          ``slack``
hold slack, ``func`` and ``shift``          +17.4 ps          +12.5 ps          +5.1 ps           ``slack``
pins over the 320 ps slew limit             0, worst 278 ps   0, worst 267 ps   0, worst 262 ps   ``electrical``
==========================================  ================  ================  ================  ====================

From the repair pass on, ``shift`` timing covers the registers behind the
clock gates. Release 1.1 (tag ``v1.1``) gave +6.3 ps of setup at SS and
+4.1 ps of hold at FF in ``func``, and release 1.0 (tag ``v1.0``) +3.0 ps and
+3.0 ps.

=================================  ===================================================  ============================
figure                             value                                                source
=================================  ===================================================  ============================
static IR drop                     2.80% on VDD, 2.86% on VSS (20.0 mV on VSS), at the  ``ir``
                                   register file ``u_fetch.u_left.u_macro``
power                              162.1 mW on the workload at TT                       ``power``
die and core                       68,227.6 um2, core 66,994.6 um2                      runs/signoff.csv
cell area                          21,330.6 um2, spare cells included                   runs/signoff.csv
placed cells                       148,017, 54.90% utilization                          ``placement``, ``scripts/outline.tcl``
synthesized cells                  132,905 (132,920 in the flow's netlist)              runs/signoff.csv
=================================  ===================================================  ============================
