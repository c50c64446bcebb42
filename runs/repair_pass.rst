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

=================  ==================================================================
check              result
=================  ==================================================================
clock table        pass in both modes: ``clk`` insertion 252 to 305 ps at SS and 160
                   to 207 ps at FF, skew 53 ps at SS and 46 ps at FF, SRAMs 11 ps
                   early; ``ring_clk`` skew 16 ps; 19,570 flops tabled, 226 unused
                   spares left out
scan shift         all 16 chains shift (1,298 or 1,299 flops, chain 15 86), 226 spare
                   flops off the chains
cell shares        147,453 cells, 21,226.8 um2; hold buffers 7,924 (3.8%), SLVT 11.8%
outline            330.4 x 206.5 um, 54.8% with spares and 54.2% without
four-state reset   pass (on the RTL)
=================  ==================================================================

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

Routing markers of the cut run
------------------------------

The cut run's routing check had not finished when the session stopped it at
about 09:25. Its first tiling (tiles of 17 um, in five strips across x) had
listed 71, 15, 25, 17 and 51 markers: end-of-line keep-out and end-of-line
spacing, corner spacing, metal spacing and three of minimum width, each a few
nanometres wide, on M2 to M5. The command's help says that a bare
``drt::check_drc`` reports false markers at the edges of its tiles and that
the routing check leaves those out; it checks again at a second tile size.
A scratch check (not committed) ran ``drt::check_drc`` on the strip west of
x = 77.9 um of the final database at three tile sizes: 148 markers with tiles
of 13 um, 71 with 17 um (the command's count for that strip), 0 with 21.3 um,
and no marker common to two sizes. The detailed route stage's own database,
before the ECO and the swaps, gave 122 markers on that strip with the
router's stock grid. The markers follow the tiling, not the wires, and no
stage was changed for them. The whole run below passed ``routing`` with 0
violations.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=9 PASS_NAME="repair pass"``
in the working checkout at commit ``a7b5528``, on the repair pass build (every
stage's stamp held, so nothing was rebuilt): the sign-off run from 09:52 to
11:18 (5,132 s), then the own checks, exit status 0 at 11:30. It printed::

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

and wrote its 16 figures to runs/signoff.csv (commit ``30481c2``). The own
checks passed: scan shift (all 16 chains, 226 spare flops off the chains),
clock table (skew 53 ps at SS and 46 at FF, SRAMs 11 ps early at SS), cell
shares, outline (54.8%) and the four-state reset check.

Each group, with the time since the run's start at which it ended:

============  ==============================================================  ======
group         result                                                          s
============  ==============================================================  ======
lock          pass, 2 of 2                                                    0
frozen        not applicable: the configuration freezes nothing               -
rebuilt       pass, 8 of 8: the committed views equal this build's            1
size          pass, 2 of 2: 130,831 cells, 19,570 registers                   42
bench         pass, 16 of 16: interval 42 cycles, latency 127 to 131,         75
              1.22 cycles a sample
structure     pass, 7 of 7                                                    82
antenna       not applicable: the kit has no antenna rules                    -
design        pass, 14 of 14                                                  86
equiv         pass, 6 of 6                                                    217
coverage      pass, 3 of 3: 99.6% of lines, 99.3% of branches                 246
crossings     pass, 8 of 8: 457 crossings                                     468
gatesim       pass, 24 of 24                                                  723
placement     pass, 4 of 4: 54.75% utilization                                910
mutants       pass, 2 of 2: 29 of 30, 19 of 20 control                        968
rtl           pass, 7 of 7                                                    1,098
drc           pass, 3 of 3 (143 of 714 windows, default draw)                 1,195
lvs           pass, 7 of 7                                                    1,419
grid          pass, 7 of 7                                                    1,550
parasitics    pass, 3 of 3                                                    2,196
electrical    pass, 13 of 13: worst slew 318.2 ps at SS (limit 320),          2,196
              capacitance 19.1 fF at FF
slack         pass, 36 of 36: the figures in the table above                  2,200
corners       pass, 11 of 11                                                  2,200
power         pass, 4 of 4: 162.0 mW on the workload at TT (estimate)         2,394
exceptions    pass, 3 of 3: 9 exceptions, 460 endpoints                       4,506
constrained   pass, 19 of 19: 82,964 timed endpoints                          4,506
clocks        pass, 16 of 16: clock slew 35.7 ps at TT, port skew 22.3 ps     4,506
              at FF
sdc           pass, 21 of 21                                                  4,507
macros        pass, 15 of 15                                                  4,510
ir            pass, 2 of 2: 2.79% on VDD, 2.86% on VSS (estimate)             4,852
routing       pass, 6 of 6: 0 violations, 0 opens, 0 shorts, 1,128,008 um     5,126
              of wire
levels        not applicable: no macro is a hardened block                    -
goals         pass, 4 of 4                                                    0
faults        not applicable: no fault is listed for this run                 -
record        not applicable: the run wrote runs/signoff.csv                  -
============  ==============================================================  ======

The checks' notes, which say what each left out or estimated:

- structure: six listed inputs were not read.
- equiv and rtl: compared only with ``scan_en`` at 0; the 16 ``scan_out``
  outputs were not compared. rtl: not a full proof, 340 of 61,054 compare
  points (in ``u_hyp.u_tree.twin_quad``) rest on 20,000 random cycles.
- coverage: 174 points in constant functions, or in code that constants
  switch off, are not counted.
- mutants: 13 and 32 were set aside by the command's rule and redrawn; two
  survived: 8 (``rtl/spe_nbr_fetch.sv`` line 497, ``pop_slot == 4'd0`` stuck
  at 0, the clock-gate enable of prediction skid slot 4) and 91
  (``rtl/spe_walk_ctrl.sv`` line 277, ``issue`` stuck at 0).
- lvs and drc: the three SRAM macros are black boxes taken as their LEF
  pins; the kit has no LVS deck, so metal and vias were traced to the cells'
  pins and no device was extracted; the DRC deck ran on 143 of the 714
  windows, and 102,216 markers lie in 17 rules that the command does not
  judge.
- crossings: the ``shift`` mode was not searched; the check is structural.
- power and ir: activity from a run without cell delays; the SRAMs' power
  is what their Liberty and the stated macro power give, so power and IR
  drop are estimates; IR drop is static with ideal supplies on the M9 pins.
- slack: paths that touch the SRAMs are estimates (typical-only views).
- corners: one set of RC rules serves the slow and the fast corner.
- constrained: ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay``
  alone.
- routing: nets with a non-default rule were held to the LEF's spacing.

What is open
------------

Two further DRC draws ran on the same GDS, ``signoff run
signoff/majorca_spe.toml --only drc --seed 2 -j 2`` and ``--seed 3``, each
with its own ``--out``, from 11:38 and 12:17: both passed (3 of 3 items,
2,852 s and 2,674 s), with 99,472 and 99,053 markers in the rules that the
command does not judge. The three draws of 143 windows may overlap; the rest
of the die is unchecked.

This build is the working checkout's, not a fresh clone's; the release run
(``--release``) on a fresh clone with an empty build folder is still to be
made.
