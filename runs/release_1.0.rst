Release 1.0
===========

Release 1.0 of Majorca-SPE is commit ``223a70698aa8efe020857a611537078475703fa6``
(223a706), on the frozen RTL of ``9e8617cce62108db2de3d928c152ee059250f57f`` (9e8617c).
Its build is the closing pass's (runs/closing_pass.rst): a fresh clone of 223a706 with
an empty build folder, on which ``make signoff`` ran the whole flow, the hand-off views,
the sign-off run and the project's own checks, and on which the release run
(``signoff run --release``) then ran alone. Both printed SIGNOFF PASS, and nothing is on
the pending list (signoff/ holds no pending file at 223a706).

The commits after 223a706 change documents and run records only: the README, the run
records, the integration notes, the floorplan notes, views/README.rst and the header of
views/clock_table.rst (pass, commit and file dates, rewritten by ``make clock-table`` in
the closing pass). No file that the flow or the sign-off run reads as a design input
changed.

Verdict lines
-------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PASS_NAME="closing pass"`` (the
closing pass; ``record`` is not applicable in the run that writes runs/signoff.csv, which
did not change)::

    SIGNOFF PASS majorca_spe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/majorca_spe.toml --release -j 12 --out build/signoff/release``, on
the same build folder::

    SIGNOFF PASS majorca_spe: 30 passed; not applicable: frozen, antenna, levels, faults

Run times
---------

=====================================  =====================  ==========================
step                                   started, ended (UTC)   time
=====================================  =====================  ==========================
CI (``bash .ci/run``) at 223a706       2026-12-24 15:38       31 minutes, 8 steps,
                                                              0 failed
``make signoff``: synthesis to GDS     15:38 to 20:50         5 h 12 min (ECO 2 h 6 min)
``make signoff``: views                20:51 to 20:58         7 min
``make signoff``: sign-off run         20:58 to about 22:35   5,810 s (``-j 12``)
``make signoff``: own checks           about 22:36 to 22:48   12 min
``make signoff``, whole                15:38 to 22:48         7 h 10 min, exit status 0
DRC ``--seed 2``, ``--seed 3``         20:58 to 21:59         3,737 s and 3,674 s
                                                              (``-j 2`` each)
release run                            23:39:02 to 01:16:15   5,828 s (``-j 12``), exit
                                                              status 0
=====================================  =====================  ==========================

CI (``bash .ci/run``) passed again at ed1167d, the commit of this record, from a fresh clone
with an empty HOME, from 01:18 to 01:51: 8 steps, 0 failed. That clone lay in a folder with
no locked limits beside it, so its lock step printed ``LOCK N/A`` and compared nothing.

The release run was the only job on the machine. A first start of it, beside the make's
sign-off run, was stopped by a memory watchdog at 21:19 and is not part of this release
(runs/closing_pass.rst, Release run).

Release run
-----------

Each group of the release run, with the time since the run's start at which it ended, as
printed:

============  ==========================================================  ======
group         result                                                      s
============  ==========================================================  ======
lock          pass, 2 of 2                                                0
frozen        not applicable: the configuration freezes nothing           -
rebuilt       pass, 8 of 8                                                1
size          pass, 2 of 2                                                52
bench         pass, 15 of 15                                              72
structure     pass, 7 of 7                                                75
design        pass, 14 of 14                                              87
antenna       not applicable: the kit has no antenna rules                -
equiv         pass, 6 of 6                                                196
coverage      pass, 3 of 3                                                227
mutants       pass, 2 of 2                                                472
gatesim       pass, 22 of 22                                              555
grid          pass, 7 of 7                                                647
placement     pass, 4 of 4                                                658
rtl           pass, 7 of 7                                                902
lvs           pass, 7 of 7                                                1,073
drc           pass, 3 of 3 (143 of 714 windows, default draw)             1,406
crossings     pass, 8 of 8                                                1,726
power         pass, 4 of 4                                                2,190
parasitics    pass, 3 of 3                                                2,435
electrical    pass, 13 of 13                                              2,436
macros        pass, 15 of 15                                              2,439
slack         pass, 36 of 36                                              2,442
corners       pass, 11 of 11                                              2,443
ir            pass, 2 of 2                                                2,958
exceptions    pass, 3 of 3                                                5,124
constrained   pass, 19 of 19                                              5,125
clocks        pass, 16 of 16                                              5,126
sdc           pass, 21 of 21                                              5,127
routing       pass, 6 of 6                                                5,828
levels        not applicable: no macro is a hardened block                -
goals         pass, 4 of 4                                                0
faults        not applicable: no fault is listed for this run             -
record        pass, 18 of 18                                              0
============  ==========================================================  ======

``record`` compared the run's 16 main figures with runs/signoff.csv (the closing pass's,
equal to the seventh pass's) and found each equal to the digits recorded. The report's
inputs (GDS, final database, netlists and views, by SHA-256) are those of the make's
sign-off run, and every item of every group reads as in that run but for the build paths
it names, the ``record`` group, which the make's run did not judge, and the bench's RTL
simulation time (3.7 s against 3.9 s), which is not a recorded figure. This comparison of
the two report.json files was made by hand and is not committed.

The checks' notes, which say what each left out or estimated, are the same in both runs:

- structure: six listed inputs were not read.
- equiv and rtl: compared only with ``scan_en`` at 0; the 16 ``scan_out`` outputs were not
  compared. rtl: not a full proof, 247 of 59,653 compare points (in
  ``u_hyp.u_tree.twin_quad``) rest on 20,000 random cycles.
- coverage: 141 points in constant functions, or in code that constants switch off, are not
  counted.
- mutants: mutants 13 and 29 were set aside by the command's rule (a RAM's idle pins,
  unused reads, order of words or scan mode) and redrawn; two survived: 7
  (``rtl/spe_nbr_fetch.sv`` line 496, ``pop_slot == 4'd0`` stuck at 0) and 91
  (``rtl/spe_walk_ctrl.sv`` line 275, ``issue`` stuck at 0).
- lvs and drc: the three SRAM macros are black boxes taken as their LEF pins; the kit has
  no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted; the DRC deck ran on 143 of the die's 714 windows, and 103,377 markers lie in
  16 rules that the command does not judge.
- crossings: the ``shift`` mode was not searched; the check is structural, and Gray coding,
  pulse widths and data stability are left to the bench.
- power: activity from a run without cell delays, so no glitch power; the SRAMs' power is
  what their Liberty and the configuration's stated macro power give, so power and IR drop
  are estimates.
- electrical: neither the Liberty nor the SDC limits fanout.
- slack: paths that touch the SRAMs are estimates, their timing views being typical only.
- corners: one set of RC rules serves the slow and the fast corner.
- ir: static, with ideal supplies on the 15 VDD and 16 VSS pin shapes on M9.
- constrained: ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, with no
  port budget.
- routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's.

Figures
-------

The figures of the README's table, from the closing pass's make and its sign-off run
(both at 223a706), which the release run repeated. Timing and power rest on the SRAMs'
typical-only views and are estimates.

===================================  =========================================  ======================================================
target                               limit                                      result
===================================  =========================================  ======================================================
block interval, 8x8, eight           at most 72 cycles                          44 cycles
candidates
sign latency after an 8x8 block      at most 144 cycles                         131 cycles
8x8 latency behind 32x32 blocks      at most 144 cycles                         met (144 in the worst case)
cycles per sample, 4:2:0             at most 1.25                               1.22
synthesized cells                    at most 144,000                            129,798 on the ports netlist
setup, extracted                     1.0 GHz at SS, TT and FF                   +3.0 ps SS, +143.6 ps TT, +202.0 ps FF (``func``);
                                                                                +6.44 ns (``shift``)
hold, extracted                      no negative slack                          +13.4 ps SS, +11.0 ps TT, +3.0 ps FF
slew, capacitance                    320 ps, 23.0 fF                            276 ps and 13.5 fF at SS; 254 ps and 15.5 fF at FF
clock slew, port skew                60 ps at TT, 50 ps                         37.9 ps; 21.5, 21.6 and 22.9 ps at SS, TT, FF
insertion delay, skew                350 ps, 80 ps                              303.8 ps at SS; 75.0 ps SS, 58.5 ps FF
hold buffers, SLVT share             10% of cell area, 32% of instances         3.9% (7,805 cells); 12.0% (17,047 of 142,534)
scan shift                           16 chains, length and inversion            all 16 shift (1,270 or 1,271 flops; chain 15, 86)
global-route overflow                none                                       none
detailed routing                     no violation                               0 violations, 0 opens, 0 shorts
DRC, LVS                             clean                                      pass (DRC: 143 of 714 windows in each of three draws)
static IR drop                       3% per rail                                2.79% VDD, 2.86% VSS
power                                -                                          161.3 mW at TT on the workload (estimate)
outline                              68,228 um2, 1.6:1 at 54%                   330.4 x 206.5 um, 68,227.6 um2, 1.600:1, 53.8%
placed cells, area, wire             -                                          142,534 cells, 20,612.9 um2, 1.134 m
mutants caught                       85% of 30, 70% of 20 control               29 of 30, 19 of 20 control
===================================  =========================================  ======================================================

Clock table
-----------

From views/clock_table.rst, written by ``make clock-table`` in the closing pass on the final
database with the views' extracted SPEF: all 64 limit checks met. The ``shift`` mode's
figures are the same as the ``func`` mode's, since one tree serves both modes. Latest
rising arrival from the clock port, in ps, with the constraints' 5% late derate:

============  =======================  =====  ======  ======  ======  ======
clock         sinks                    count  SS min  SS max  FF min  FF max
============  =======================  =====  ======  ======  ======  ======
``clk``       SRAM, 64x256             6      256.2   285.0   169.8   192.5
``clk``       SRAM, 256x64             8      268.9   298.6   180.8   206.7
``clk``       register file, 64x64     2      277.3   277.8   185.7   186.1
``clk``       flops, ``u_intake``      1,667  253.8   280.3   167.1   185.4
``clk``       flops, ``u_mac``         5,723  253.5   298.1   165.8   201.7
``clk``       flops, ``u_tmpl_gen``    1,577  256.2   293.0   164.8   198.4
``clk``       flops, ``u_fetch``       1,358  254.4   297.2   166.8   204.3
``clk``       flops, ``u_hyp``         7,565  228.8   303.8   148.2   206.7
``clk``       flops, ``u_sign_out``    33     271.3   281.8   182.5   190.2
``clk``       flops, ``u_ring``        173    272.4   287.1   182.1   194.8
``clk``       flops, top level         956    254.5   299.9   166.8   206.5
``ring_clk``  flops, ``u_ring``        73     92.5    108.0   59.5    72.7
``ring_clk``  flops, top level         13     94.2    115.8   61.5    80.0
============  =======================  =====  ======  ======  ======  ======

Skew over all sinks: ``clk`` 75.0 ps at SS and 58.5 ps at FF, ``ring_clk`` 23.4 and
20.5 ps (limit 80 ps). The SRAM clock pins' first arrival is 17.3 ps (SS) and 9.5 ps (FF)
ahead of the flops' mean (limit 30 ps).

What the release leaves open
----------------------------

- DRC was judged on 143 of the 714 windows in each of three draws (the default, seeds 2 and
  3), which may overlap; the rest of the die is unchecked. No antenna check was made, the
  kit having no antenna rules.
- LVS traced metal to the cells' pins; no device was extracted (the kit has no LVS deck).
- Equivalence and the RTL comparison hold ``scan_en`` at 0, and 247 compare points rest on
  random simulation, not proof.
- Timing, power and IR drop rest on the fake SRAMs' typical-only views and are estimates.
- The thin margins: setup +3.0 ps at SS, hold +3.0 ps at FF, VSS drop 2.86% of 3%, skew
  75.0 of 80 ps.
- The clock trunks have the minimum width with double spacing, not the architecture's double
  width, which the kit's width tables do not allow on M5 and M6 (doc/clock_tree.rst).
- Nothing was run with two instances in a parent.
