Synthesis options against logic depth
=====================================

The placed macro missed 1,000 ps at SS by about 320 ps, and the long paths were 30 to 40
gate levels. Before the RTL was changed, the synthesis script's own options were compared on
the same RTL (commit 213ab68). Each netlist was timed at SS without wires and without
placement by ``scripts/synth_timing.tcl``, which reads the project's SDC (1,000 ps clock,
30 ps uncertainty, 5% derates).

==============================  ============  ==============  ============
variant                         cell area     worst slack     TNS
==============================  ============  ==============  ============
Booth, Brent-Kung (before)      16,313 um2    -258 ps         -510 ns
Booth, Kogge-Stone              16,496 um2    -335 ps         -824 ns
Booth, ABC area script          15,646 um2    -295 ps         -596 ns
no Booth, Brent-Kung            16,215 um2    -176 ps         -339 ns
no Booth, Kogge-Stone           16,173 um2    -313 ps         -784 ns
no Booth, Sklansky (chosen)     16,273 um2    -162 ps         -275 ns
==============================  ============  ==============  ============

ABC's delay target (``-D``) made no difference at 650 and 500 ps, because the mapping
script (``&nf``) does not read it. The flow now maps without Booth multipliers and builds
carry-lookahead units as Sklansky networks.

About 4,000 endpoints still failed after the best variant, with 30 to 40 levels on the
worst paths (MAC result store and operand stores, template word adders, candidate
magnitudes, coefficient bank addresses, cost trees and the running minimum). Those paths
were shortened in the RTL.
