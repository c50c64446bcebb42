Port repairs: west lead, 8x8 latency, reset edges, shift timing
================================================================

Four faults were found by driving the ports against the requirements and the
interface description, on the RTL of release 1.1's candidate (commit
``d537903``). Three are in the RTL and one in the shift-mode constraints. All
four were mended together on main, ahead of one new layout run (run record
Repair pass). Each has a bench test or an own check that failed before the
mend and passes after it.

West lead
---------

The prediction port held two beats and consumed them only after admission, and
the intake admitted a block only when its first prediction beat stood at the
head of that port, so neither west port took more than two beats of a block
ahead of the other. A producer that sent one stream of a block whole before
the other hung the engine for every shape with more than two beats on the
leading stream.

The prediction skid now holds four beats, a whole block. The intake starts a
block on its first coefficient beat and writes its beats into a free bank
before the tag match, and pairs it when its first prediction beat arrives;
the drop rules are those of the interface description (Matching the two
streams). Either stream may lead by one whole block.

Bench test ``west_lead`` (every shape with three or four prediction beats
sent first, and every shape with more than two coefficient beats sent first,
from an idle engine and back to back), on the old RTL::

    BENCH FAIL west lead, prediction first: block 2 (32x4, tag 2) took 0 of 8
    coefficient beats and 2 of 3 prediction beats, then nothing for 2000 cycles
    BENCH FAIL west lead, coefficients first: block 0 (16x4, tag 0) took 2 of 4
    coefficient beats and 0 of 2 prediction beats, then nothing for 2000 cycles

On the repaired RTL (commit ``1c98f55``)::

    west lead: 40 blocks from an idle engine, 92 blocks in all

8x8 latency
-----------

Admission kept two counters, set at admission from per-shape constants and
then only counted down. They assumed beats at full rate from admission,
templates written right after the rank, and walks of their own store cycles
alone, and none of these holds behind a paced 32x32 block or a mix of shapes.
Admission now starts a block only when the block two ahead has started its
walk, and from the walk's remaining reads and the MAC array's and the template
generator's countdowns, set when they take a block, bounds when the block's
own walk can start (specification, Intake and admission).

Bench test ``latency_paced``, worst 8x8 latency from the acceptance of the
last coefficient beat to the sign word, ``ADMIT_LIMIT`` 40, ``sign_ready``
high:

==================================================  ==========  ============
traffic                                             old RTL     repaired
==================================================  ==========  ============
32x32, one beat a cycle, then two 8x8 blocks        144         129
32x32, one beat every 2 cycles                      205         129
32x32, one beat every 3 cycles                      262         129
32x32, one beat every 4 cycles                      325         129
32x32, 8x4, 32x8, 4x4, 16x4, 8x4, 8x8               208         112
same, streams offered independently                 199         112
240 random blocks, random pacing                    285         131
==================================================  ==========  ============

The old RTL's run ended with ``BENCH FAIL 8x8 sign latency 325 cycles is over
144``. Scratch sweeps outside the bench (8 seeds of 120 random blocks, random
pacing, prediction beats first) gave these worst 8x8 latencies:

============  ======  ======  ======  ======  ======  ======
ADMIT_LIMIT   0       10      20      40      80      200
============  ======  ======  ======  ======  ======  ======
old RTL       165     184     204     251     319     437
repaired      92      99      111     131     171     282
============  ======  ======  ======  ======  ======  ======

With ``ADMIT_LIMIT`` 49 the repaired RTL gave 140. The bound of
``95 + ADMIT_LIMIT`` cycles that the interface description states is derived
from the admission rule and checked by these runs only; it is not proved. The
bench's own figures on the repaired RTL are a sustained 8x8 interval of 42
cycles (44 before), a workload latency of 127 cycles (131 before) and 1.22
cycles a sample on the worst uniform 4:2:0 partition (unchanged).

Reset edges
-----------

The reset synchronizer asserts in the cycle after edge E2 (pin falling between
E0 and E1), and every ready and valid register of the ports cleared only at
E3, so in that cycle it still showed the value loaded at E2 and a beat could
be taken at E3 and lost with the reset. Each of the six ready and valid
outputs is now its register gated by its domain's synchronized reset.

Bench test ``reset_edges`` (25 ring and 16 core pulses over the phases of the
fault, and 10 longer pulses on each reset), on the old RTL::

    ring_rst_n fell 20 ps before E1 and rose 20 ps after E2: at ring_clk edge
    E3, inside the ring reset, ring_in_ready 1 ring_out_valid 0
    rst_n fell 20 ps before E1 and rose 20 ps after E2: at clk edge E3, inside
    the core reset, coef_ready 1 pred_ready 1 nbr_ready 1 sign_valid 0

On the repaired RTL every access offered from the rise is taken from R4 and
answered, and no port shows ready or valid at an edge inside the reset.

Shift timing
------------

The shift-mode constraints held ``scan_en`` at 1 on the port. It is also the
test enable of the 62 clock gates, and the timer passes no clock edge through
a gate whose test enable is held at 1, so the registers behind the gates had
no clock in shift and their scan hops were untimed. Shift now holds 1 on the
scan flops' SE pins and leaves the port and the gates' test enables free.

On the spares database of a flow with CI settings, shift mode, ideal clocks:

===========================================  ==================  ==================
                                             old constraints     new constraints
===========================================  ==================  ==================
clock pins reached (gated)                   9,397 (0)           19,138 (9,741)
SI pins with setup and hold checks           8,320               19,138
check_setup                                  14,341 unconstrained  212 unclocked
                                             endpoints, 212      spare flops only
                                             unclocked spares
===========================================  ==================  ==================

``scripts/shift_timing.tcl`` fails when the SI pin of a gated scan flop has no
timed path in shift; its self-test fails on the old constraints. On the
repair pass's layout, sign-off timed every register in ``shift`` with +4.82 ns
of setup at SS and +4.1 ps of hold at FF, and no miss needed mending (run
record Repair pass).

What was run
------------

On commit ``1c98f55``: ``signoff run signoff/majorca_spe.toml --only
design,bench`` passed 16 of 16 items, the model self-test and the four-state
reset check passed. Gate-level simulation, equivalence and the RTL comparison
run in the repair pass.

Mutants
-------

The command's mutant draw on commit ``a4f52af`` caught 28 of 30 and 19 of 20
control mutants. Survivor 25 inverted a shape bit of the front block's group
count in the admission figure, which changes only when a block starts. Bench
test ``admission`` sends 32x32, 32x8, 16x4 and 8x8 blocks so that two paired
blocks wait when the 32x8 walk starts, with ``ADMIT_LIMIT`` from 110 to 150,
and fails when the 8x8 block's latency exceeds ``95 + ADMIT_LIMIT``. On a
scratch copy of the RTL with the mutant the 8x8 block left after 251 cycles
against a bound of 205 (181 on the RTL). The draw on ``67e4d4f`` catches 29
of 30 and 19 of 20 control.

Survivor 8 holds the clock-gate enable of prediction skid slot 4 (boundary
positions 16 to 19) low when the pop pointer is 0, so that slot keeps an old
availability bit and old values for a block with at most 16 positions. Such
a block reads the slot only with one or two groups, the template generator
writes zeros into its unused lanes, and with two groups group 1 copies those
lanes from group 0, so every hypothesis of the block gains the same constant
and neither the least cost nor the order of ties changes. On a scratch copy
with the mutant, 20 blocks of the bench loaded such stale lanes and every sign
word still equalled the model's. This is reasoning backed by simulation, not a
proof. Survivor 91 is release 1.0's and is argued in run record Function
(Mutants and coverage).
