MAC lane count
==============

The MAC array was sized at 16 lanes on an estimate from the first synthesis, where eight
lanes were expected to add about 13 cycles to the 8x8 sign latency. The frozen RTL (commit
9e8617c) was synthesized and run through the whole bench with ``MAC_LANES`` at 16, 8 and
24, without layout. Eight lanes save 11% of the synthesized cell area but miss two bench
goals, and 24 lanes cannot be built from this RTL.

Method
------

``MAC_LANES`` is a local parameter of ``majorca_spe`` that the top passes to ``u_intake``
and ``u_mac``, so it cannot be set from the command line. For each lane count the top was
copied into the build folder with that one line changed, and the list of design files took
the copy in place of ``rtl/majorca_spe.sv``. The 16-lane copy is identical to the RTL, so
the baseline runs through the same commands as the others::

    sed 's/localparam int MAC_LANES = 16;/localparam int MAC_LANES = 8;/' \
      rtl/majorca_spe.sv > build/lanes8/rtl/majorca_spe.sv

Synthesis is the flow's own target with the Makefile's settings (three threshold flavors,
1,000 ps, ABC speed script, no Booth, Sklansky), flat as in the flow, and post-synthesis
timing is ``scripts/synth_timing.tcl`` at SS without wires::

    make synth FLOW_BUILD=build/lanes8/flow DESIGN_FILES="<files of design.json, top replaced>"
    FLOW_BUILD=build/lanes8/flow FLOW_CORNERS=ss openroad -exit scripts/synth_timing.tcl

The flat netlist does not tell the units apart, since ABC names its cells afresh. A second
synthesis per lane count kept the nine units of the top as modules. It reads the RTL with
``--best-effort-hierarchy`` (given ahead of the files) and runs ``flow/synth.tcl``
unchanged, after a ``hierarchy`` command that also marks the units::

    proc hierarchy args {
      yosys hierarchy {*}$args
      foreach unit {spe_coef_intake spe_coef_bank spe_mac_array spe_template_gen spe_template_store spe_nbr_fetch spe_hyp_engine spe_sign_out spe_reg_ring} {
        yosys setattr -mod -set keep_hierarchy 1 ${unit}*
      }
    }
    source flow/synth.tcl

The procedure stands in for the imported command, because ``yosys -import`` leaves a Tcl
command that already exists alone.

The bench is built as the sign-off command builds it, Verilator with ``--binary --timing``
and a 1 ns/1 ps time scale, from the macro models in sim/, the design files and the two
bench files. Each of the eleven plusargs entries of ``design.json`` was run from the
repository root with ``+period_ns=1.0`` added. The sign-off command itself was not used,
because its configuration names the committed top.

Synthesis
---------

===============================  ==============  ==============  ==================
flat netlist                     16 lanes        8 lanes         24 lanes
===============================  ==============  ==============  ==================
cells (15 macros included)       129,813         113,162         elaboration fails
cell area                        17,405.0 um2    15,497.1 um2    -
of which sequential cells        5,580.6 um2     5,234.8 um2     -
flops                            19,138          17,952          -
worst slack at SS, no wires      +140.4 ps       +166.6 ps       -
total negative slack             0               0               -
===============================  ==============  ==============  ==================

The 16-lane netlist has the area of the last synthesis on this RTL (constant bits in the
RTL, 17,405 um2). Eight lanes remove 16,651 cells and 1,907.9 um2, 11.0% of the cell area.

Per unit, from the synthesis with the units kept as modules. The counts include each unit's
macros (two in ``u_coef_bank``, four in ``u_tmpl_store``, nine in ``u_fetch``). Optimization
stops at the unit boundaries here, so the totals are 3% to 4% above the flat netlists in
cells and 2% to 3% in area.

==================  ===========  ============  ===========  ============
unit                16 lanes     16 lanes      8 lanes      8 lanes
                    cells        area (um2)    cells        area (um2)
==================  ===========  ============  ===========  ============
``u_intake``        13,406       1,644.1       13,170       1,618.0
``u_coef_bank``     608          58.8          608          58.8
``u_mac``           53,672       6,564.1       37,246       4,609.4
``u_tmpl_gen``      7,631        1,104.9       7,496        1,089.9
``u_tmpl_store``    19           1.3           19           1.3
``u_fetch``         9,563        1,252.8       9,563        1,253.0
``u_hyp``           47,637       6,992.0       47,878       7,007.9
``u_sign_out``      293          40.5          293          40.5
``u_ring``          1,399        187.7         1,399        187.7
top (resets)        7            1.4           7            1.4
total               134,235      17,847.6      117,679      15,867.8
==================  ===========  ============  ===========  ============

Nearly the whole saving is in ``u_mac`` (16,426 cells, 1,954.7 um2). The intake loses 236
cells, since its admission tables hold the MAC cycles of each shape. The template generator
and the hypothesis engine differ by 135 and 241 cells although their RTL is the same, which
is the spread of the mapping.

Bench
-----

==============================================  =======  ========  ============  ===========
figure                                          goal     16 lanes  8 lanes       24 lanes
==============================================  =======  ========  ============  ===========
block interval, sustained 8x8 (``workload``)    72       44        44            not reached
sign latency, sustained 8x8 (``workload``)      144      131       156 (fails)   not reached
cycles per sample, worst uniform partition      1.25     1.22      1.32 (fails)  not reached
8x8 latency behind sparse and full 32x32        144      144       144           hangs
(``latency``)
bench runs passing                              11       11        10            1
==============================================  =======  ========  ============  ===========

Every sign word that the 8-lane design produced matched the reference model, in all eleven
runs. Its ``workload`` run fails on the goals alone::

    FIGURE block_interval_cycles 44
    FIGURE sign_latency_cycles 156
    FIGURE cycles_per_sample 1.32
    BENCH FAIL sign latency 156 cycles is over 144 (test workload, cycle 35808)

The bench stops at its first failure, but every figure is printed before the checks, so the
cycles per sample miss as well. The MAC work of every shape doubles with eight lanes. For
4x32 and 32x4 blocks it grows from 84 to 168 cycles and then exceeds their 136 store cycles,
so a block occupies admission for 178 cycles instead of 138. Their partition (two luma
blocks and a 4x16 chroma pair over 384 samples) rises from 1.10 to 1.32 cycles a sample
(32x4 1.318, 4x32 1.315). The 8x4, 4x8 and 4x16 partitions that set the 16-lane figure stay
at 1.22, because the store bounds them. The interval of sustained 8x8 blocks stays at 44
cycles, set by the store.

The sustained 8x8 latency rises by 25 cycles, against the estimate of about 13. The MAC
work of an 8x8 block alone grows by 16 cycles (16 to 32), and the bench does not break the
rest down. The ``latency`` run, whose 8x8 blocks follow sparse and full 32x32 blocks, gives
144 cycles with both lane counts.

==========================  ========  ========  ==========================================
run                         16 lanes  8 lanes   24 lanes
==========================  ========  ========  ==========================================
``workload``                pass      fails     no transfer for 5,000 cycles
``stalls`` (seed 1, 2)      pass      pass      no transfer for 5,000 cycles
``shapes``                  pass      pass      no transfer for 5,000 cycles
``review``                  pass      pass      no transfer for 5,000 cycles
``margins``                 pass      pass      no transfer for 5,000 cycles
``counters``                pass      pass      pass (it sends no block)
``latency``                 pass      pass      no transfer for 5,000 cycles
``reset_core``              pass      pass      no transfer for 5,000 cycles
``reset_ring``              pass      pass      no transfer for 5,000 cycles
``ring``                    pass      pass      no transfer for 5,000 cycles
==========================  ========  ========  ==========================================

Twenty-four lanes
-----------------

The RTL takes 16 or 8 lanes. The synthesis of the 24-lane top stops in elaboration with
eight errors, one for each lane above 15::

    rtl/spe_mac_array.sv:630:43: error: cannot refer to element 16 of 'logic signed[27:0]$[16]' [-Windex-oob]
        assign result[lane] = RES_W'(acc_next[lane] >>> 10);
    Build failed: 8 errors, 0 warnings

Verilator builds it with the same eight selections reported as warnings (``SELRANGE``), and
every bench run that sends a block fails with no sign word after 5,000 cycles without a
transfer. A bank word holds 16 coefficients and is split over ``HALVES = 16 / MAC_LANES``
passes, which is 0 for 24 lanes. ``last_half`` then never rises, and the sequencer stays on
word 0 of the first block. A 24-lane array would need the following changes, none of which is a
parameter:

* a first stage that still reads one 16-coefficient word a cycle, since the bank gives no
  more, and a second stage in passes of 24 boundary outputs, which do not divide the 64
  positions evenly
* accumulators for every lane (``acc`` and ``g_acc`` have 16 slots), and lane indices
  within a word wider than 4 bits (``coef_index``, ``reverse``)
* an adder tree and fold depth that do not assume a power of two (levels ``ML / 2`` and
  ``ML / 4`` apart, ``LOG_ML`` taps, passes counted by a shift)
* in ``spe_coef_intake``, MAC cycles that do not scale by ``16 / MAC_LANES``, which is 0
  for 24 lanes and would admit blocks as if the MAC work took no time
* in the reference model, a cycle count for 24 lanes (``mac_cycles`` accepts only 8 and 16)

No local change was tried, since it would be a new MAC sequencer rather than a measurement
of this one.

Not run
-------

No layout was run for any lane count, so placed timing, routing and the outline at eight
lanes are unknown. Timing is post-synthesis at SS without wires, on the SRAMs' typical-only
views, and is an estimate. Gate-level simulation, equivalence, coverage and mutants were not
run on the 8-lane design. ``ADMIT_LIMIT`` stayed at its reset value of 40, and the bench does
not give the latency of a lone 8x8 block.
