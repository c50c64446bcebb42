Cell count per unit
===================

The specification estimates about 48,000 instances, while the synthesis of the frozen RTL
(9e8617c) has 129,813 cells. No count by unit existed for that RTL, since the first
synthesis counted generic cells of an earlier RTL unit by unit. Three Yosys runs measured
it, each on one thread, at commit 0ff55d0, whose RTL, ``design.json`` and
``flow/synth.tcl`` equal those of 9e8617c. The two complete runs took about 8 minutes and
1.3 GB each.

Runs
----

The flat run is the flow's own synthesis in a build folder of its own::

    make synth FLOW_BUILD=$BUILD/flat

It gave the figures of the run record Register names for the RTL check (section Constant
bits), so it is the same netlist::

    129813 1.74E+04 cells
    Chip area for module '\majorca_spe': 17405.006220
      of which used for sequential elements: 5580.640800 (32.06%)

The hierarchical run used a copy of ``flow/synth.tcl`` with two changes and the
environment that ``make synth`` exports (``SYNTH_VT="LVT RVT SLVT"``,
``SYNTH_PERIOD_PS=1000``, ``SYNTH_ABC_SCRIPT=$FLOW_HOME/scripts/abc_speed.script``,
``SYNTH_BOOTH=0``, ``SYNTH_LCU=sklansky``, empty ``SYNTH_EXTRA``). The front end keeps the
hierarchy, and 14 unit modules are marked so that ``synth -flatten`` leaves them whole::

    read_slang --keep-hierarchy --top $top --ignore-assertions {*}$::env(DESIGN_FILES)
    hierarchy -check -top $top
    foreach unit $::env(KEEP_UNITS) {
      setattr -mod -set keep_hierarchy 1 "*$unit*"
    }

with ``KEEP_UNITS`` set to ``spe_coef_intake spe_cand_select spe_coef_bank spe_mac_array
spe_template_gen spe_template_store spe_nbr_fetch spe_hyp_engine spe_walk_ctrl
spe_hyp_lanes spe_cost_tree spe_run_min spe_sign_out spe_reg_ring``. Everything else,
from the flop marking to the ABC mapping and the final ``stat``, ran as in the flow. The
third run was the same copy, stopped after ``synth -run :fine`` with ``stat -width``, to
count the arithmetic before mapping.

Results
-------

==============================  =========  ========  ===========
unit (hierarchical run)         cells      flops     area (um2)
==============================  =========  ========  ===========
``spe_coef_intake``             6,650      1,127     832.8
``spe_cand_select``             6,999      573       831.9
``spe_coef_bank``               608        1         58.8
``spe_mac_array``               53,864     6,118     6,583.9
``spe_template_gen``            7,631      1,583     1,104.9
``spe_template_store``          19         0         1.3
``spe_nbr_fetch``               9,563      2,197     1,252.8
``spe_walk_ctrl``               460        64        55.7
``spe_hyp_lanes``               25,899     4,274     3,586.7
``spe_cost_tree``               25,309     2,650     3,593.4
``spe_run_min``                 3,521      611       465.5
``spe_sign_out``                293        67        40.5
``spe_reg_ring``                1,399      267       187.7
top level                       7          4         1.4
total                           142,222    19,536    18,597.4
==============================  =========  ========  ===========

The counts are each module's own cells, the 15 SRAM macros and 62 clock gates included,
and the area leaves the macros out. The hierarchical total is 12,409 cells (9.6%) and 398
flops above the flat run, because no constant or shared logic is folded across a unit
boundary. The shares between units are what the table is for.

==================================  ===========  =================
flat netlist                        cells        share of cells
==================================  ===========  =================
flops (``DFFHQN``)                  19,138       14.7%
XOR and XNOR                        20,830       16.0%
majority (``MAJx2``)                6,955        5.4%
full and half adders                0            0
buffers                             8,833        6.8%
inverters                           9,628        7.4%
RVT cells                           87,560       67.4%
LVT cells                           20,995       16.2%
SLVT cells                          21,243       16.4%
==================================  ===========  =================

Before mapping, the hierarchy holds 1,221 ``$alu`` cells (adders, subtracters and
comparators) of 13,781 bits in all, 6,274 of them in the MAC array, and 86
``$macc_v2`` cells.

Not run
-------

Neither netlist went further than synthesis, and the hierarchical one is a measurement only.
The per-unit count of the routed design, with its hold, clock and repair buffers, was not
taken.
