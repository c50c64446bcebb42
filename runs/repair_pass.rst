Repair pass
===========

The repair pass lays the block out again from synthesis on the RTL and
constraints with the port repairs (run record Port repairs), with
``make signoff SIGNOFF_ARGS=--record PASS_NAME="repair pass"`` in the working
checkout, started at 05:46 on the scripts of commit ``156e05a``. The flow's
stages are release 1.1's with two changes: the spares stage gives a tile with
under 1 um2 of logic a group of its own where no group lies within 32 um, and
the swap stage also swaps clock drivers' flavors while a clock's spread over
its sinks is above 78 ps.

A first start at 04:35 on commit ``1c98f55`` was stopped in its clock-tree
stage, after CI's placement without the timer had failed the spare distance
rule (40.0 um) and the floorplan check on this pass's own spares database had
failed the group count in a tile that held only the revision ties at global
placement. Both were mended (commit ``156e05a``) before the second start,
which kept the first start's synthesis, floorplan and global placement, whose
inputs had not changed, and ran again from the spares stage.

Stages
------

==============  =========================================================================
stage           result
==============  =========================================================================
synthesis       130,846 cells, 17,566 um2 (flow netlist)
global place    51.8% utilization
spares          226 groups of 13 cells, 339.4 um2; worst distance 21.7 um
placement       52.8% utilization, setup -4.1 ps at SS (placement estimates)
clock tree      setup -14.7 ps at SS, hold +11.6 ps at SS and +5.2 ps at FF
global route    no overflow; setup -30.8 ps (TNS -4.8 ns) at SS, hold -2.9 ps at FF
detailed route  0 violations after 24 iterations (40 minutes)
ECO             extracted: setup -26.5 ps (TNS -0.55 ns) at SS, hold -4.4 ps at FF; one
                round of 669 cells added, resized or moved and the reroute (0 violations);
                then -19.8 ps (TNS -0.08 ns) at SS, hold +4.1 ps at FF, no slew or
                capacitance miss
swap            31 threshold swaps took setup at SS from -19.8 to +6.3 ps; the clock
                spread was 52.9 ps at SS and 46.3 ps at FF, under the 78 ps target, so no
                clock driver was swapped
views           written, one corner a session
==============  =========================================================================

The views stage was done at 08:18. The make's sign-off run then started and
failed ``rebuilt`` against the committed release 1.0 views, as planned; it was
stopped at 08:19 so that the groups below could finish within the session,
since a whole run takes about 80 minutes.

The scan_en net reads about -58 ns before placement because it is one
unbuffered net with 19,200 loads until the placement stage buffers it; the
same figure stood in every earlier pass.

Port registers
--------------

Each ready and valid output now leaves through a gate with its domain's
synchronized reset, so the synchronizers' second registers are on port paths
and the sign-off port skew rule (30 ps from the mean clock arrival) holds
them too. On the clock-tree database with placement estimates at SS, the
mean arrival of ``clk`` at its 19,499 registers was 302.7 ps, the core
synchronizer's second register 321.6 ps (18.9 ps late) and ``nbr_ready``'s
register 327.2 ps (24.5 ps late); ``ring_clk``'s mean was 145.6 ps and its
synchronizer 156.2 ps.

Own checks
----------

On the final database, with the views' SPEF for the clock table:

===============  ==================================================================
check            result
===============  ==================================================================
clock table      pass in both modes: ``clk`` insertion 252 to 305 ps at SS and 160
                 to 207 ps at FF, skew 53 ps at SS and 46 ps at FF, SRAMs 11 ps
                 early; ``ring_clk`` skew 16 ps; 19,570 flops tabled, 226 unused
                 spares left out
scan shift       all 16 chains shift (1,298 or 1,299 flops, chain 15 86), 226 spare
                 flops off the chains
cell shares      147,453 cells, 21,226.8 um2; hold buffers 7,924 (3.8%), SLVT 11.8%
outline          330.4 x 206.5 um, 54.8% with spares and 54.2% without
four-state reset pass (on the RTL)
===============  ==================================================================

The clock table now reaches the registers behind the clock gates in ``shift``
without lifting the case analysis, and gives the same figures in both modes.
The release 1.1 candidate's tree had 80.2 ps of skew at SS; this pass's tree,
built by the same clock-tree stage on the repaired netlist and the new spare
placement, has 53 ps, so the swap stage's skew swaps were not needed.

Sign-off groups
---------------

``signoff run signoff/majorca_spe.toml --only
sdc,constrained,exceptions,corners,parasitics,slack,clocks,electrical,placement,macros,grid,routing
-j 9`` and ``--only lvs,drc,antenna -j 6`` ran on the final database and
views. Worst slack from the command's reports:

=====  =================  =================  =================  =================
mode   setup SS           setup TT           setup FF           hold SS / TT / FF
=====  =================  =================  =================  =================
func   +6.3 ps            +141.5 ps          +199.1 ps          +15.1 / +11.7 / +4.1 ps
shift  +4.82 ns           +5.20 ns           +5.43 ns           +15.1 / +11.7 / +4.1 ps
=====  =================  =================  =================  =================

In ``shift`` every scan flop is now timed, the registers behind the 62 clock
gates included; release 1.0 read +6.44 ns of setup in ``shift`` with those
registers untimed. No hold or setup miss appeared in ``shift``, so nothing
was mended for it. DRC found no judged marker on 143 of the 714 windows (one
draw), and LVS traced every pin to its net.

What is open
------------

The groups sdc, constrained, exceptions and clocks passed after 61 minutes
(09:20). Routing had not finished when the session stopped the run at about
09:25. The routing check had run
four passes on one strip of the die (x from 270.9 um), and its reports of the
first three listed 15, 25 and 17 markers: end-of-line keep-out and
end-of-line spacing, corner spacing, metal spacing and one minimum width, on
M2 to M5, many of them along y = 49.0 um on M4. The detailed router's own
count after the ECO stage's reroute was 0, and the swap stage changes no wire.
Whether these markers stand, and where they come from (the ECO reroute, the
swaps or the finish stage), is the next work. Gate-level simulation,
equivalence, the RTL comparison, crossings, structure, power, IR drop and the
record were not run on this build, and the committed views were not yet held
to a rebuild by ``rebuilt``.
