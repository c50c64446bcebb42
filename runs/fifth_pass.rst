Fifth pass
==========

The fifth pass is the first on the frozen RTL of 9e8617c, with the clock tree of the clock
tree trial (runs/cts_trial.rst) and the ECO stage's slew margin. Its stages from synthesis to
the clock tree ran from a fresh clone of commit db81c06 with an empty build folder, and that
make was stopped in global routing when the session ended. A clone of 0ff55d0, whose stage
inputs differ from db81c06 only in the ECO script, ran ``make signoff SIGNOFF_ARGS=--record``
in the same build folder, which kept the databases up to the clock tree and ran global
routing, detailed routing and the ECO stage. The ECO stage was killed once by the kernel's
out-of-memory killer, when an analysis run outside the flow took 50 GB, and started again from the
routed database. Once the final database and its GDS were written, the make was stopped,
the clone moved to a46370d, which changes only the views script, the Makefile, the
project's checks and documents, and ``make signoff SIGNOFF_ARGS=--record PASS_NAME="fifth
pass"`` ran the views, the sign-off run and the project's checks in the same build folder.

The pass differs from the fourth in these changes:

- the RTL writes the bits that only load a constant as constants (9e8617c, runs/rtl_names.rst);
- the clock gates hang on the register tree with a tap buffer each, the SRAM clock pins have
  buffers of their own, and the far trunk buffers are moved to their leaves
  (runs/cts_trial.rst);
- the ECO stage repairs slew and capacitance with a 20% and 10% margin before and after its
  setup and hold repair, and repeats the round on the rerouted wires while an electrical
  miss is left;
- the typical view is written on extracted wires, and the views hold both modes' constraints
  (views/README.rst).

Flow
----

=====================  ==========  ===========  ===========  ========  =========================
stage                  WNS (ps)    TNS (ns)     hold (ps)    overflow  other
=====================  ==========  ===========  ===========  ========  =========================
synthesis              -           -            -            -         129,813 cells
placement              -1.8        -0.002       -            -         51.9% utilization
clock tree             +9.4        0            +8.0 (FF)    -         7,404 hold buffers
global route, first    -21.9       -2.15        +0.4 (FF)    0         -
global route, second   -21.8       -2.15        +7.2 (FF)    0         186 hold buffers
detailed route         -16.2       -0.10        +2.2 (FF)    -         0 violations
ECO round 1, rerouted  +5.3        0            +7.6 (FF)    -         0 violations, 16 slew
ECO round 2, rerouted  +6.0        0            +7.8 (FF)    -         0 violations, 15 slew
=====================  ==========  ===========  ===========  ========  =========================

Slack after the detailed route and after each ECO round is on the stage's own extraction.
Global routing no longer loses 100 ps: the fourth pass read -106 ps there against -22 ps
now, because the new tree gives the registers' clocks the arrivals that the repair after
the tree assumed. Global-route usage was 43% on M2, 35% on M3 and M4, 17% on M5, 22% on M6
and 3.0% on M7. The detailed router reached no violation at its fifth iteration (43,204,
5,210, 3,698, 110, 4, 0) in 39 minutes, at a peak of 26.7 GB.

The tree's free registers arrive at 299.9 ps on the median at SS on estimated wires, against
330.0 ps in the fourth pass. The 62 clock gates got a tap buffer each and 99 delay buffers
balance the gated branches; the leaf split made 85 buffer copies and moved 8 leaf buffers,
and 23 last-level trunk buffers moved to their leaves. Hold repair after the tree added 7,404
buffers, against 4,004 in the fourth pass, because the gated registers are no longer clocked
late.

ECO round 1 found 59 slew violations with the margin and mended them with 27 buffers and 22
resized cells, then repaired setup (8 buffers, 152 cells resized, 126 of them threshold
swaps, worst slack +14.5 ps against the 20 ps margin) and hold (56 buffers). The second
electrical repair after setup repair reported 11 nets and changed no cell. The reroute
along the kept guides took 51 minutes (42,978, 5,398, 3,705, 121, 8, 0 violations) beside a
CI run, at a peak of 28.8 GB. On its extraction 16 pins were over the slew limit, so round 2
ran: 31 nets over the margin on the routed wires, mended with 4 buffers, and 19 hold
buffers. The second reroute took 36 minutes (43,801, 5,519, 3,814, 106, 1, 0 violations) at a
peak of 30.7 GB and left 15 pins over the limit.

The pins that stay over the limit are the far loads of 10 nets of 44 to 78 um (half-perimeter)
with two to four loads. Eight are driven by an SDFHx2 lane entry or load value register of
``u_hyp.u_lanes``, the other two by a BUFx2 and a BUFx3 from placement repair. The driver pins
see 146 to 286 ps, within the limit, and the wire's resistance adds up to 90 ps at the far
loads (worst ``_141703_/B``, 376 ps, on ``_017819_`` from ``g_lane[58].entry[10]``). The
electrical repair counts these nets but inserts no buffer and resizes no driver for them: in
round 1 it reported 11 nets and changed no cell. A fix must act on the load pins' slew, for
example a buffer at the far loads or a wire length limit of about 40 um for these drivers;
neither has been tried.

Sign-off run
------------

The run took 1 hour 53 minutes at ``-j 12`` (19:42 to 21:35) and printed::

    SIGNOFF FAIL majorca_spe (not signed off): 24 passed; failed: routing, drc, lvs; open:
    electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

Setup and hold are met in both modes at every corner. The rtl check passes on the final
netlist with the RTL of 9e8617c, and the new outline goal passes with the bench goals::

    pass setup/func/SS  0.005959 ns    pass hold/func/FF  0.002724 ns
    pass drop/VSS 2.8616 % (at most 3), 20 mV at u_fetch.u_left.u_macro (165.186, 191.088)
    pass slew/func/TT 36.171 ps (at most 60), bnd_d[535]$_SDFF_PN0_/CLK; 0 of 19138 pins over
    PASS  rtl          7 of 7 items passed, 1417 s
    PASS  goals        4 of 4 items passed, 0 s

Routing, drc and lvs fail on one cause. The ECO stage wrote its database after the
extraction of the patched wires, and the extraction reorders each wire into plain paths and
drops the detailed router's patches and via extensions. The final DEF held 374,456 wire
segments and 733 patches, against 3,042,128 and 261,146 in the routed database; the same
loss shows in the ECO's first saved database, which was written after the extraction at the
start of the stage. The fourth pass wrote its database before extracting and passed::

    fail rules/Min_Area/M2: 33250         fail rules/Corner_Spacing/M3: 10083
    fail rule/V1.M2.EN.2: 43197 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS

The router check found 54,264 markers (39,323 minimum area, 14,914 corner spacing) and no
open or short. The ECO script now keeps each round's database before extraction
(aee86ef); the fix has not been through a pass. The two further DRC seeds were started on
this GDS and stopped, since they would judge the same fault.

======================  ==================================  ==================================
group                   fourth pass                         fifth pass
======================  ==================================  ==================================
setup, SS, func         +2.3 ps                             +6.0 ps
setup, TT / FF          +142.2 / +205.3 ps                  +143.3 / +202.8 ps
hold, FF / TT / SS      +3.8 / +11.8 / +17.9 ps             +2.7 / +9.6 / +16.6 ps
shift mode              setup +6.43 ns, hold as func        setup +6.44 ns, hold as func
slew, SS / TT / FF      19 / 15 / 9 pins, worst 451 ps      15 / 0 / 0 pins, worst 376 ps
clock slew, TT          32 ps                               36 ps
port skew, SS/TT/FF     45 / 40 / 38 ps                     21 / 21 / 23 ps
routing, drc, lvs       pass                                fail (database after extraction)
static IR drop          2.8% VDD, 2.9% VSS                  2.79% VDD, 2.86% VSS
rtl                     44 registers, 64 macro inputs       pass
power (TT, workload)    160.9 mW                            161.3 mW
cell area               20,674 um2                          20,613 um2
wire length             1.097 m                             1.135 m
======================  ==================================  ==================================

Rebuilt compared the pass's views with the fourth pass's, whose format they no longer share
(the shift constraints, the LEF obstructions, the typical view on extracted wires). The
fifth pass's views are committed after the run (80cb0a5).

Own checks
----------

The project's checks ran on the final database. The clock table and the cell shares and
outline were also run by hand in the same build folder while the sign-off run was ending,
with the same targets and results.

================  ========================================================  ======
check             result                                                    status
================  ========================================================  ======
clock table       extracted wires, both modes alike: insertion 229 to 303   pass
                  ps at SS and 148 to 206 ps at FF, skew 74 ps at SS and
                  58 ps at FF, SRAMs 17 ps early at SS
cell shares       SLVT 12.0% (limit 32%), hold buffers 7,805 cells and      pass
                  795.8 um2, 3.9% of cell area (limit 10%)
outline           330.4 x 206.5 um, 1.600:1, 53.8% utilization              pass
scan shift        all 16 chains shift with their lengths and inversions on  pass
                  the routed netlist (1,471 cycles)
four-state reset  RTL check, passed in CI at 80cb0a5; in this make it ran   pass
                  after the record was written
================  ========================================================  ======

The latest sinks are ``u_hyp`` registers at 303 ps, the SRAM clock pins arrive at 257 to
298 ps, and ``ring_clk`` reaches its registers at 93 to 116 ps (views/clock_table.rst).
Against the fourth pass (352 ps, 79 ps skew) the tree with the gates on the register tree
took 49 ps off the latest sink and 5 ps off the skew.

Thin margins
------------

These limits pass by a few ps or tenths of a percent. Each is held by one stage and setting,
and a change there must be judged against the figure.

================  ===========  ==============================================================================================
figure            margin       held by
================  ===========  ==============================================================================================
setup, SS, func   +6.0 ps      ECO setup repair with a 20 ps margin (flow/eco.tcl); the route stage alone read -16.2 ps
hold, FF          +2.7 ps      ECO hold repair with a 10 ps margin and HB delay cells; the flow's own extraction read +7.6 ps
static drop, VSS  2.86% of 3%  M7 straps every 5.4 um and the M8/M9 mesh (flow/pdn.tcl), worst at the register file
skew, SS          74 of 80 ps  clock gate taps and the gated branches' delay buffers (flow/cts.tcl)
port skew, clk    23 of 50 ps  port registers on balanced leaves of the tree (flow/cts.tcl)
================  ===========  ==============================================================================================

Not in this pass
----------------

- The done condition of the closure work, one uninterrupted ``make signoff`` from a fresh
  clone with an empty build folder, was not run; this pass reused the stages of a stopped
  run and was stopped and restarted twice.
- The ECO script's fix (aee86ef) and any fix for the 15 far-load slew pins.
- DRC on further seeds (stopped, see above).
- The release run (``signoff run --release``).
