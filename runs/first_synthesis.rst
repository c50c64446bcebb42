First synthesis: cell counts per unit
=====================================

The first complete RTL was synthesized unit by unit with Yosys (generic
``synth -flatten``, SRAM and clock-gate cells as black boxes) and, for the
hypothesis engine, mapped to ASAP7 by the project's synthesis script. The plan
expected about 48,000 instances for the whole macro. The locked limits set 96,000 cells,
and the size check allows 1.5 times that, 144,000 synthesized cells.

===========================  ==============  ============================================
unit                         generic cells   main contents
===========================  ==============  ============================================
spe_hyp_engine               55,498          64 lanes, twin adders, two trees, 7,244 flops, 47,681 mapped
spe_template_gen             40,531          20 multipliers of 23 x 8 bits, basis lookups
spe_mac_array (16 lanes)     39,079          16 multipliers, accumulators, basis lookups
spe_mac_array (8 lanes)      24,726
spe_coef_intake              7,328           of which candidate select 4,944
spe_nbr_fetch                4,213           about 2,120 flops (7,713 mapped)
spe_reg_ring                 1,131
spe_sign_out                 105
===========================  ==============  ============================================

The macro came to about 150,000 generic cells, three times the plan. The
hypothesis engine alone is close to the plan's figure, and its contents are
what the architecture asks for (lanes, twin and template registers, two trees).
The front end carried most of the excess. The template generator computed a
whole word a cycle although a block has at least eight store cycles to produce
its words, and every lane of both the generator and the MAC array held its own
basis lookup of about 370 cells. The longest paths were 40 to 47 two-input
levels (MAC accumulate and clip, template multiply, candidate rank), about
twice what 1.0 GHz allows at the slow corner.

Decisions that followed:

* The template generator drops to four multiply lanes. A word is written as
  soon as it is complete and the walk holds its read for that cycle, so a block
  still occupies the store for its reads plus the next block's writes (the
  specification, Template generator and Template store).
* The MAC array and the candidate select are to shrink and gain pipeline
  stages, with ``MAC_LANES`` kept at 16 unless the budget cannot be met,
  because eight lanes add about 13 cycles to the 8x8 sign latency, which stood
  at 129 of 144 cycles.
  Measured on the frozen RTL, eight lanes add 25 cycles (run record MAC lane count).
* The hypothesis engine is to close its lane-load path (-63 ps at SS in a
  placement of the engine alone) and trim its adders within the architecture.

Not measured in this run: placed timing of the whole macro, power, scan.
