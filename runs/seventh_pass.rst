Seventh pass
============

The seventh pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="seventh
pass"`` at commit a0bd79d, on the frozen RTL of 9e8617c, started at 07:16. Its purpose is
the hand-off views of the final flow: ``rebuilt`` passes only when the committed views come
from an earlier pass of the same flow (runs/sixth_pass.rst), so the closing pass, a fresh
clone with an empty build folder, is run on the views that this pass writes.

It is not a fresh-clone pass. Its build folder started with the sixth pass's stages from
synthesis to the detailed route, copied from that pass's build folder: the inputs of
those stages (RTL, constraints and every flow script but the ECO's) are the same at
6648a0d and a0bd79d, their content stamps matched, and make ran again from the ECO stage
on. The figures up to the detailed route are therefore the sixth pass's, which repeated
the fifth pass's to the tenth of a ps. Against the sixth pass its inputs differ in:

- the ECO's far-load mend leaves a net driven by a tie cell (9e532ed): the tie-low net of 68
  SRAM pins reads 888 to 897 ps at its loads on the flow's extraction, and neither the flow's
  nor the sign-off's slew count includes a constant net;
- the mend puts a buffer halfway to the far loads, instead of resizing the driver, where the
  wire alone adds over 212 ps (b28e621); no net of this pass met that rule in round 1;
- signoff/pending holds rebuilt alone (a0bd79d).

Flow
----

=====================  ==========  ===========  ===========  ========  ==================================
stage                  WNS (ps)    TNS (ns)     hold (ps)    overflow  other
=====================  ==========  ===========  ===========  ========  ==================================
synthesis              -           -            -            -         129,813 cells (sixth pass)
placement              -1.8        -0.002       -            -         51.9% utilization (sixth pass)
clock tree             +9.4        0            +8.0 (FF)    -         7,404 hold buffers (sixth pass)
global route, second   -21.8       -2.15        +7.2 (FF)    0         186 hold buffers (sixth pass)
detailed route         -16.2       -0.10        +2.2 (FF)    -         0 violations (sixth pass)
ECO round 1, rerouted  +7.7        0            +4.7 (FF)    -         0 violations, 4 slew pins
ECO round 2, rerouted  +3.0        0            +8.0 (FF)    -         0 violations, 0 slew pins
=====================  ==========  ===========  ===========  ========  ==================================

Slack after the detailed route and after each ECO round is on the stage's own extraction.

ECO round 1 read the routed wires of the detailed route, on which 45 nets had input pins
over 272 ps. The mend left the tie-low net, resized 41 drivers (as in the sixth pass: SDFHx1
and SDFHx2 load value and lane entry registers of ``u_hyp.u_lanes`` to SDFHx4, BUFx2 and BUFx3
placement repair buffers to BUFx6f) and put a BUFx6f halfway on three long-wire buffers' nets.
The electrical repair then found 25 nets over its margin, and after setup and hold repair
14. The round changed 399 cells and the pins of 1,037 nets. The reroute of the whole design
along the kept guides took 49 minutes (43,178, 5,333, 3,606, 110, 8, 0 violations) at a peak
of 27.9 GB, and ended at +7.7 ps setup at SS and +4.7 ps hold at FF with four pins over the
slew limit.

Round 2 found seven nets over 272 ps: the tie-low net (left), four of the BUFx6f drivers that
round 1 had resized (295 to 339 ps at loads 50 to 69 ps from the driver), a lane entry
register's SDFHx4 (285 ps) and a BUFx10 with 17 loads (281 ps); each of the six got a
BUFx6f halfway, the electrical repair inserted one buffer, and hold repair three.
The round changed 37 cells and the pins of 73 nets; its reroute took 44 minutes (43,267, 5,507,
3,767, 116, 6, 0 violations) at a peak of 30.9 GB and left no pin over the slew or
capacitance limit, with setup at +3.0 ps at SS and hold at +8.0 ps at FF, so the loop ended
after two rounds. The ECO took 1 hour 54 minutes (07:16 to 09:10, against 2 hours 42
minutes and three rounds in the sixth pass); the final stage and the GDS were written at
09:12.
