Metal-only ECO trial
====================

The trial makes the change of ``eco/trial/design.patch`` (metal revision 0x01 and the sticky
drop flag in bit 31 of ``ADMIT_LIMIT``, interface description, Registers) on the final
database of the release 1.1 candidate pass, with spare cells and the revision ties alone. The
edits are ``eco/trial/trial.eco``. The stage ran in a copy of main made by ``eco/apply.sh`` at
ef33a47 with the patch applied, whose ``make synth`` (7 min 36 s, 1.3 GB) and ports netlist
(27 s) give the netlist that equivalence is proved against: 129,613 cells and 17,394 um2. The
start is ``build/flow/final`` as the candidate pass wrote it at 15:07. The commits on main
after ef33a47 change the swap stage and documents only, not the ECO stage.

Every OpenROAD session of the trial ran at two threads, since the candidate pass's sign-off
run shared the machine, and the stage was given ``METAL_ECO_THREADS=2``.

Edits
-----

The flag is the spare flop of group 12_00_1, clocked from ``clknet_leaf_498_clk``, the leaf of
the register file nearest to it (its buffer lies 1.9 um away). SE and SI stay on the group's
tie net, so the flop is off the scan chains. SDFHx1 has only QN, so D takes drop_flag' itself
and every reader takes the inverted flag (``u_ring.u_regs.drop_flag_n``). The next state is
built from nets of the start that the register file already has: ``_045155_`` is
write_limit, ``_008257_`` is the QN of ``drop_step`` and ``net16798`` is the synchronized core
reset at the register file's flops. They were found by simulating every candidate net of the
start over the registers that feed it.

The read side uses the AO21 ``_220350_`` in front of ``access_rdata[31]``. Its output is low
when bit 31 reads 1, its input A1 (``_058044_``) is one active-low half of the bit, and its B
input (bad address) holds the bit high outside an access, so the new term needs no access
strobe. A1 now takes ``_058044_ & !(address 1 & drop_flag)``, with ``_045137_`` low at address
1. Bit 0 of the metal revision moves the load of ``g_bit[0].low`` (the inverter ``_206372_``)
to ``g_bit[0].high``.

==========================  ========================================  ====================  ========
cell                        function                                  load                  distance
==========================  ========================================  ====================  ========
``spare_12_00_1_flop_0``    drop flag, QN is !drop_flag               ``nor_0``, 13_00_1    3.2 um,
                                                                      ``oai_0``             18.8 um
``spare_12_00_1_nor_0``     drop_flag & !write_limit                  ``inv_0``             1.4 um
``spare_12_00_1_inv_0``     !drop_flag | write_limit                  ``aoi_0``             2.1 um
``spare_12_00_1_aoi_0``     drop_flag', from !drop_step and rst       flop D                2.5 um
``spare_13_00_1_oai_0``     !(_058044_ & !(address 1 & drop_flag))    ``inv_1``             2.6 um
``spare_13_00_1_inv_1``     new A1 of ``_220350_``                    ``_220350_``          8.7 um
``g_bit[0].u_high``         revision bit 0                            ``_206372_``          7.6 um
==========================  ========================================  ====================  ========

Distances are between cell centres, Manhattan, on the final placement. Group 13_00_1 lies
9 um north of the read multiplexer, and group 13_00_0 would have put the inverter about
19 um from it. The 40 edits change 16 nets: 6 added and 10 of the start rerouted (the two tie nets,
the clock leaf, ``_045155_``, ``_008257_``, ``net16798``, ``_045137_``, ``_058044_`` and both
revision nets of bit 0). Before the stage, exhaustive simulation of their cones on the edited
netlist showed the next states of the flag and of ``access_rdata[31]`` as the patch gives
them and bit 0 reading 1 at address 6. Equivalence proved them after the stage.

Stage
-----

``make metal-eco`` ran from 15:10 to 16:18 (1 h 7 min 38 s, peak 7.5 GB). The first round
held every other net special and left three corner-spacing markers on the new wires, and the
next rounds made the 4,159 held nets near them regular, which took 26 minutes a round, nearly
all of it pin access::

    metal eco: 40 edits, 16 nets changed (6 added, 0 left without pins)
    metal eco: round 1: 3 markers on the changed nets in 1 windows
    metal eco: round 2: 4159 held nets regular near the new wires (1098 longer ones not), 139716 special
    metal eco: round 2: 1 markers on the changed nets in 1 windows
    metal eco: round 3: 0 markers on the changed nets in 1 windows
    metal_eco_def: 143875 held nets equal the start's, 16 nets rerouted or added; old wiring on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, new wiring on M1 V1 M2 V2 M3 V3 M4 V4 M5

The marker of round 2 was a corner spacing on M3 between ``_045155_`` and the clock net
``clknet_4_8_0_clk``, which spans more than 20 um and stayed special, and the keep-out of
round 3 cleared it. Every window check also listed markers on held nets alone (47, 46, 46),
which it leaves. The new wiring stays on M5 and below, but the stage removes the whole wire
of every changed net, so the old wiring of the clock leaf and of ``net16798`` takes the
touched layers up to M7. Only V7, M8, V8 and M9 are frozen, and a real change would need new
masks for M1 to M7. The clock leaf was routed as a signal net (the global route found no
clock net) and now runs on M2 to M4 instead of up to M7.

The first start of the stage, at 14:38, read the candidate's final database of 14:28, whose
swap stage had extracted the wires again before writing them. Its first window check found
34 markers on the changed nets and 55,616 on held nets in a window of 35 x 60 um, shorts,
minimum area and non-rectangular shapes among them, because that database had lost the
router's patches (run record Release 1.1 candidate pass, ECO). It was stopped in round 2 when
the candidate's final stage was run again at 15:07, and the trial started over on the new
start. The stage does not judge the start itself, so a broken start only shows as markers
on held nets that it leaves.

Sign-off
--------

The configuration is the one the stage wrote (``build/metal_eco/majorca_spe_eco.toml``). The
run ``--only frozen,equiv,structure,bench,gatesim -j 3`` took 13 minutes (peak 7.3 GB)::

    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 157 s
    FAIL  frozen       10 of 11 items passed, 266 s
            fail listed: 6 frozen.except names that match no change: spare_12_00_1_aoi_0, spare_12_00_1_flop_0, spare_12_00_1_inv_0, spare_12_00_1_nor_0, spare_13_00_1_inv_1 and 1 more
    PASS  gatesim      22 of 22 items passed, 777 s
    SIGNOFF FAIL majorca_spe_eco (not signed off): 4 passed; failed: frozen; not run: ...

Every kept kind and layer of ``frozen`` passed with no change: base layers, placement, pins,
pin order, outline, ports and the layers V7, M8, V8 and M9. Its figures are 0 cells added, 0
removed, 0 resized, 0 moved and 16 nets rerouted. The one failure is the configuration's:
``scripts/metal_eco_def.py config`` lists every spare that the ECO file uses under
``except``, but the kept kinds do not include the netlist, so no spare shows a change and the
command fails every name that matches nothing. The writer must leave ``except`` out for this
``keep`` list, or write it only for kinds in which the spares change.

After the candidate's sign-off run had ended, ``--only slack,electrical -j 3`` ran in
12 minutes (peak 5.0 GB). It ran at three jobs rather than eight to keep the trial's
memory under 12 GB::

    PASS  electrical   13 of 13 items passed, 698 s
    PASS  slack        36 of 36 items passed, 699 s
    figures: period_ns=1 setup_slack_ns=0.006299 hold_slack_ns=0.002985
    SIGNOFF PARTIAL majorca_spe_eco (not signed off): 2 passed; not run: ...

On its own extraction the command read the same setup at SS as on the start, +6.3 ps, and
hold at FF of +2.99 ps against +2.96 ps. In ``func`` hold at TT moved from +6.0 to +6.9 ps and
setup at TT from +123.9 to +124.8 ps.

Own checks
----------

============  ==========================================================  ======
check         result on the ECO build                                     verdict
============  ==========================================================  ======
scan shift    16 chains shift (1,270 or 1,271 flops, chain 15 86), with   pass
              ``spare_12_00_1_flop_0`` counted as taken into use and
              unscanned
clock table   skew 80.2 ps at SS in both modes, over the 80 ps limit      fail
cell shares   hold buffers 3.7% of cell area, SLVT 13.8% of instances     pass
reset check   no unknown control output after reset, patched RTL          pass
============  ==========================================================  ======

The clock table of the start, which the candidate pass wrote, reads the same 80.2 ps at SS
and fails too, so the skew miss is the candidate's. The ECO's table differs from it only in
one more flop in the ``top`` group and 0.2 ps later on the latest ``u_ring`` flop at SS
(286.3 ps against 286.1 ps). The checks ran on the stage's database, netlist and SPEF, with
the candidate's chain file from global placement.

Timing before and after
-----------------------

Setup is at SS and hold at FF in mode ``func``, timed by OpenROAD on the candidate's view
SPEF for the start and on the stage's view SPEF for the ECO, one corner a session. The paths
from the ring node's registers are timed by their maximum delay of 1 ns. The figures rest on
the SRAMs' typical-only views and are estimates. On these SPEF files the worst hold at FF
reads +7.0 ps, where the sign-off command reads +3.0 ps on its own extraction (Sign-off).

=============================================  ==========  ==========
path                                           start       ECO
=============================================  ==========  ==========
worst setup, SS                                +6.0 ps     +6.0 ps
worst hold, FF                                 +7.0 ps     +7.0 ps
setup into ``u_ring`` and ``admit_limit``, SS   +70.1 ps    +69.8 ps
hold into ``u_ring`` and ``admit_limit``, FF    +11.8 ps    +11.8 ps
``access_addr`` to ``access_rdata[31]``, SS    +526.5 ps   +500.8 ps
``access_rdata[31]`` hold, FF                  +27.9 ps    +27.9 ps
``access_addr[1]`` to the flag's D, SS         -           +546.5 ps
core reset to the flag's D, SS                 -           +451.0 ps
``drop_step`` to the flag's D, hold, FF        -           +34.4 ps
flag to ``access_rdata[31]``, SS               -           +732.7 ps
flag to ``access_rdata[31]``, hold, FF         -           +47.5 ps
=============================================  ==========  ==========

The worst paths of the block are those of the start and lie outside the register file
(setup into ``u_intake.head_data[62]``, hold into ``u_hyp.u_tree.twin_lane[437]``). The worst
read path of bit 31 now runs through the new term and is 25.7 ps longer, of which
``spare_13_00_1_oai_0`` takes 16.2 ps and ``spare_13_00_1_inv_1`` 14.0 ps.

Not run
-------

A run ``--only clocks -j 3`` was started at 16:57 and stopped unfinished at 17:19, so the
group has no verdict. Routing, DRC, LVS, IR drop and the other groups of the sign-off run
were not run on the ECO build for lack of time, so its wiring rests on the stage's window checks alone, and
the clock tree with its rerouted leaf rests on the own clock table. The ECO build has no sign-off
verdict: ``frozen`` fails on the stage's configuration, and most groups are not run. The
hand-off views of the ECO were not compared with committed ones.
