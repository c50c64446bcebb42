Release 1.1 candidate pass
==========================

The candidate pass is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="release
1.1 candidate pass"`` in the working checkout, started at 10:15 on the release 1.1 RTL (the
``REVISION`` register and its tie pairs) and the new spares stage. The build folder was empty
but for the synthesis, which ``make synth`` had run there from 10:07 to 10:14 and which the
pass took over unchanged by its content stamp.
Its views, clock table and runs/signoff.csv are to be committed as the release candidate,
which a later fresh-clone ``make signoff`` must repeat. The stage scripts that the pass ran
are those of commit 17f5bcf; the commits before it changed the spares stage while global
placement ran, ahead of the spares stage itself. Every OpenROAD stage runs at six threads.

Flow
----

Slack is setup at SS and hold at FF. Up to placement the clocks are ideal; the clock tree and
the global route are timed on estimated wires, and the detailed route on the ECO stage's
extraction of the routed wires. The 1.0 column gives the sixth pass's figures, which the
closing pass of release 1.0 repeated.

==================  ========  ======================  ======================  ==========================
stage               ended     release 1.1 pass        release 1.0             notes
==================  ========  ======================  ======================  ==========================
synthesis           10:14     129,993 cells           129,813 cells           the tie pairs and the
                                                                              ``REVISION`` read path
global placement    10:55     -                       -                       16 chains, 19,138 flops
spares              10:58     228 groups, 342.4 um2   -                       max displacement 3.9 um
placement           11:05     0.0 ps                  -1.8 ps
clock tree          11:18     +1.0 ps, hold +9.0 ps   +9.4 ps, hold +8.0 ps   7,100 hold buffers
                                                                              (7,404 in 1.0)
global route        11:51     -29.2 ps, hold +5.8 ps  -21.8 ps                no overflow
detailed route      12:41     -26.1 ps, hold -1.3 ps  -16.2 ps, hold +2.2 ps  0 violations, peak
                                                                              26.4 GB, 43 minutes
==================  ========  ======================  ======================  ==========================

The spares stage legalized the 2,964 spare cells and the fixed revision ties with a greatest
displacement of 3.9 um. The two thin paths of release 1.0 read the same before and after the
spares (``scripts/report_paths.tcl`` on the global-placement and spares databases, ideal
clocks, estimated wires): setup from ``u_mac.acc[13][0]`` to ``u_mac.r_store[33][7]`` +49.5 ps
at SS on both, and hold from ``coef_data[97]`` to ``u_intake.head_data[97]`` +7.0 ps at FF on
both. Their figures after the tree and on the routed wires follow in the ECO and sign-off
sections.

ECO
---

The ECO stage started at 12:41 on the routed database. Its first round read -26.1 ps setup
at SS and -1.3 ps hold at FF on the stage's own extraction, and changed 444 cells and the
pins of 1,137 nets before its reroute of the whole design. The pass was still in the ECO
stage when this record was written.

Not yet run
-----------

The final stage, the views, the sign-off run and the project's own checks of this pass, and
the fresh-clone pass and release run that follow it.
