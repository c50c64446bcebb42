Majorca-SPE specification
=========================

Majorca-SPE predicts the signs of the largest low-frequency coefficients of a
transform block, so that the entropy stage codes only whether each sign matches
the prediction. It is one flat hard macro (level ``majorca_spe``) in ASAP7 with
about 48,000 standard-cell instances and 15 SRAM macros, clocked at 1.0 GHz.
Ports, beat formats and registers are given in the interface description
(doc/interface.rst). The reference model (``model/spe_model.py``) is bit-exact
with this document and is the authority where an example is needed.

Function
--------

A block of W x H coefficients (W and H each 4, 8, 16 or 32, sixteen shapes)
arrives on the west coefficient port in raster order, 16 coefficients a beat.
Its prediction boundary arrives on the west prediction port. For each block the
engine performs the following steps.

1. It writes the coefficients into one bank of a ping-pong pair and selects the
   candidates.
2. It forms the residual on the top row and left column by a separable partial
   inverse transform, with every candidate taken as positive.
3. It turns each candidate's boundary response into a template.
4. It loads 64 lanes with the difference between the extrapolated neighbor and
   the prediction plus residual, and walks the sign hypotheses in Gray-code
   order, adding or subtracting one template a cycle.
5. It scores two hypotheses in every lane group each cycle and keeps the least
   cost.
6. It sends the signs of the least-cost hypothesis east in a sign word.

Notation
~~~~~~~~

``c[v][u]`` is the coefficient in row ``v`` and column ``u`` (raster position
``v*W + u``), a 16-bit two's-complement value. ``Bh`` is the W-point matrix of
the horizontal transform type and ``Bv`` the H-point matrix of the vertical
type, indexed ``B[k][n]`` with ``k`` the frequency and ``n`` the sample. The
matrices are the integer transform matrices of ITU-T H.266 (Versatile Video
Coding), clause 8.7.4.5 "Transformation process": DCT-II (type 0), DST-VII
(type 1) and DCT-VIII (type 2) for 4, 8, 16 and 32 points. Type 3 is illegal
and is decoded as DCT-II. ``>>`` is an arithmetic shift right, and
``clip16(x)`` limits ``x`` to [-32768, 32767].

Boundary positions
~~~~~~~~~~~~~~~~~~

A block has ``P = W + H`` boundary positions. Position ``p < W`` is the top-row
sample ``x = p``, and position ``p = W + y`` is the left-column sample ``y``.
The corner sample belongs to both the top row (p = 0) and the left column
(p = W).

Candidate selection
~~~~~~~~~~~~~~~~~~~

The candidate region is the top-left 4x4 of the block (``u < 4``, ``v < 4``).
Region index ``j = 4*v + u``. The candidates are the nonzero coefficients of
largest magnitude in the region, at most eight (four for a 4x4 block). Among
equal magnitudes the lower ``j`` is taken first. The number of candidates is
``n`` (0 to 8). The candidates are then numbered ``k = 0 .. n-1`` in increasing
``j``, so candidate 0 is the one nearest the DC position. ``m_k`` is the
magnitude of candidate ``k`` (1 to 32768) and ``(u_k, v_k)`` its column and
row. The candidate mask has bit ``j`` set for every candidate.

Residual
~~~~~~~~

``c'`` equals ``c`` except that each candidate is replaced by its magnitude.
The first stage reduces every column to its top-row contribution and every row
to its left-column contribution, and the second stage expands them along the
boundary::

    a[u]   = clip16((sum over v < H of c'[v][u] * Bv[v][0] + 64) >> 7)     u < W
    b[v]   = clip16((sum over u < W of c'[v][u] * Bh[u][0] + 64) >> 7)     v < H
    r[x]   = (sum over u < W of a[u] * Bh[u][x] + 512) >> 10               p = x
    r[W+y] = (sum over v < H of b[v] * Bv[v][y] + 512) >> 10               p = W + y

The two shifts are those of the inverse transform for 10-bit video. A 32x32
block needs 4,096 multiply-accumulates: 2,048 in the first stage and 2,048 in
the second.

Templates
~~~~~~~~~

The template of candidate ``k`` is twice its boundary response, computed from
the candidate alone with one combined shift::

    T_k[x]   = 2 * ((m_k * Bv[v_k][0] * Bh[u_k][x] + 65536) >> 17)        p = x
    T_k[W+y] = 2 * ((m_k * Bh[u_k][0] * Bv[v_k][y] + 65536) >> 17)        p = W + y

Changing candidate ``k`` from positive to negative lowers the residual by
``T_k``. The template is not the exact difference of two residuals, because
the residual rounds and clips per stage. It is the definition of the engine's
hypothesis cost.

Neighbor and cost
~~~~~~~~~~~~~~~~~

The extrapolated neighbor of a boundary sample is ``e = 2*s1 - s2``, where
``s1`` is the nearest reconstructed sample and ``s2`` the next one further
out. It is formed when the neighbor write is accepted and stored as a 16-bit
value. For the prediction sample ``q[p]`` the boundary difference is
``d[p] = e[p] - q[p]``. Position ``p`` counts in the cost only if its neighbor
is available: top-row positions need the above flag and left-column positions
the left flag of the coefficient header. A block whose component code is
illegal (3) has no available position.

A hypothesis ``h`` is an ``n``-bit number in which bit ``k`` set means
candidate ``k`` is negative. Its cost is::

    lane(h, p) = d[p] - r[p] + sum over k with bit k of h set of T_k[p]
    cost(h)    = sum over available p of |lane(h, p)|

Groups, twins and the walk
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 lanes are split into ``G`` groups of ``S = 64 / G`` lanes. ``G`` is the
largest power of two with ``G * P <= 64``, ``G <= 8`` and ``G <= 2^(n-1)``.
Lane ``L = g*S + i`` serves group ``g`` and position ``i`` when ``i < P``.
Lanes with ``i >= P`` are unused and never count. With ``gbits = log2(G)`` and
``w = n - 1 - gbits`` walked bits, the bits of a hypothesis are assigned as
follows.

========================  ===================  =====================================
sign bits                 set by               cycle cost
========================  ===================  =====================================
0                         the twin             none, a second cost tree
1 .. w                    the Gray walk        one template a step
w+1 .. n-1                the group index g    one template a group bit, at load
========================  ===================  =====================================

At walk step ``s`` (``0 <= s < 2^w``) the walked bits are
``gray(s) = s xor (s >> 1)``. Group ``g`` scores hypothesis
``h = (g << (w+1)) | (gray(s) << 1)`` and its twin ``h | 1`` in the same
cycle. Every block with ``n >= 1`` therefore covers exactly ``2^n``
hypotheses. A block with ``n = 0`` is not walked and gives a sign word with a
count of zero.

The least cost wins. Equal costs are resolved by the lower group ``g``, then
the earlier step ``s``, then the walked hypothesis before its twin. The signs
of the winner go east as they are, so sign bit ``k`` belongs to candidate
``k``, the ``k``-th set bit of the candidate mask in increasing ``j``, and a
one means negative.

Arithmetic widths
~~~~~~~~~~~~~~~~~

The widths below come from worst-case bounds over every legal block, every
transform pair and every coefficient value, as printed by
``model/spe_model.py --bounds``. Each bound takes every input at its own
extreme at once, so a real block may stay below it. A candidate of -32768
enters the first stage as +32768, so the first-stage operand needs 17 bits.
The interfaces between units take their widths from ``rtl/spe_pkg.sv`` (the
RTL column). Inside the hypothesis engine the lanes are 18 bits, the template
and twin registers 13 bits and the costs 23 bits, as the bounds allow.

=====================  ==============================  ======  ======
quantity               bound                           needed  RTL
=====================  ==============================  ======  ======
coefficient            [-32768, 32767]                 16      16
first-stage operand    [-32768, 32768]                 17      17
first-stage sum        32768 * 1862 = 61,014,016       27      28
a, b before clip       [-476,672, 476,672]             20      20
a, b                   clipped                         16      16
second-stage sum       [-61,014,016, 61,013,381]       27      28
residual r             [-59,584, 59,583]               17      18
boundary difference d  [-2046, 2046]                   12      13
template product       32768 * 90 * 90 = 265,420,800   29      29
template entry         [-4050, 4050]                   13      16
lane                   [-93,757, 94,030]               18      19
group cost             [0, 5,456,866]                  23      25
=====================  ==============================  ======  ======

Cycle budget
------------

The template store is single-ported, so the reads of one block and the
template writes of the next share its cycles. A walk reads
``gbits + 2^w`` words (candidate 0, the group templates, and one template for
each of the ``2^w - 1`` steps after the first) and a block writes ``n`` words,
so a block occupies the store for ``n + gbits + 2^w`` cycles. The table gives
the figures at the maximum number of candidates.

=====================  =========  ======  =======  ============  ================
shape                  positions  groups  reads    store cycles  budget at 1.25
=====================  =========  ======  =======  ============  ================
4x4                    8          8       4        8             20
4x8, 8x4               12         4       34       42            40
4x16, 16x4             20         2       65       73            80
4x32, 32x4             36         1       128      136           160
8x8                    16         4       34       42            72
8x16, 16x8             24         2       65       73            160
8x32, 32x8             40         1       128      136           320
16x16                  32         2       65       73            320
16x32, 32x16           48         1       128      136           640
32x32                  64         1       128      136           1,280
=====================  =========  ======  =======  ============  ================

Only 4x8 and 8x4 blocks exceed the budget alone (42 against 40 cycles). The
rate is therefore defined over uniform 4:2:0 partitions: an area coded in one
luma shape throughout, with its chroma blocks, every block at its maximum
number of candidates, with each area's luma blocks sent first, then its Cb
block, then its Cr block (the coding order of H.266). A luma shape W x H
carries chroma blocks of ``max(W,8)/2 x max(H,8)/2`` in each of Cb and Cr, one
pair for every ``max(W,8) x max(H,8)`` luma area. Samples count luma and
chroma. The worst partition is 4x16 luma with 4x8 chroma:
``(2 * 73 + 2 * 42) / (128 + 64) = 1.20`` cycles a sample, which leaves two
cycles of overhead a block under 1.25.

Pipeline
--------

Blocks move through five stages in the order of admission. Each stage holds
one block and passes a descriptor to the next by valid and ready.

=================  ===========================================  ==============================
unit               work                                         cycles for an 8x8 block
=================  ===========================================  ==============================
spe_coef_intake    port registers, tag alignment, admission,    4 beats
                   bank write
spe_cand_select    rank the 16 region magnitudes                6 after the last region word
spe_mac_array      both residual stages over ``MAC_LANES``      16 plus 6 of pipeline
spe_template_gen   one template word a candidate                32 plus 5 of pipeline
spe_nbr_fetch      neighbor writes, prediction beats,           overlapped
                   line-buffer reads, boundary differences
spe_walk_ctrl      template-store reads in Gray order           34 reads
spe_hyp_lanes      64 lanes, template and twin registers        3 behind the reads
spe_cost_tree      two trees of absolute lane values            4
spe_run_min        per-group minimum, final reduction           1 a step, 3 at the end
spe_sign_out       sign word and a two-entry queue              1
spe_reg_ring       ring node on ``ring_clk``, registers         -
=================  ===========================================  ==============================

Intake and admission
~~~~~~~~~~~~~~~~~~~~

The intake registers every beat at the port. A block starts when its first
coefficient beat stands at the head of the port, the block before it is
paired, the neighbor fetch is idle, a coefficient bank is free and the
admission rule allows it. From its start the block's beats are written into
the bank as they arrive and its candidates are ranked, whether or not its
prediction beats have come. The block is paired when its first prediction
beat stands at the head of the prediction port with the same tag. Pairing
pushes the descriptor to the neighbor fetch and lets the MAC array and the
template generator take the block. When the tags differ the older block is
dropped as the interface description says, and a dropped coefficient block
gives its bank back once its last beat is in.

Admission works on the state of the units ahead. A block starts only while at
most one paired block has not started its walk, so the block two ahead is
walking or done. The paired block that walks next is the front block, with
``n`` candidates (the most for its shape until it is ranked) and ``P``
boundary positions. The cycles until it can start its walk are bounded by
the largest of the terms below.

==============  ===========================================================================
term            bound in cycles
==============  ===========================================================================
walk            reads of the current walk still to issue, plus ``n`` for the front
                block's template writes, which take store cycles from that walk
templates       ``n * P / 4 + 5`` set when the generator starts the front block and
                counted down, or ``10`` more before it starts
residual        MAC cycles ``+ 14`` set when the MAC array takes the front block and
                counted down except while the array waits for the walk to take the
                residual ahead, or ``10`` more before the take
boundary        ``P / 4 + 8``
==============  ===========================================================================

The walk controller reports its remaining reads, the MAC array its wait and
the template generator its start. With two paired blocks waiting the first is
taken as walking with all its reads, which holds from the cycle it starts,
and that is the earliest cycle at which the next block can start. If ``H``
is the largest term and ``R`` the front block's reads, the walks ahead end
within ``A = H + R + 2`` cycles, and within the current walk's remaining
reads when no paired block waits (``H`` is then 0). A block of shape ``s``
starts only if::

    A + 2 + m(s) <= F(s) + ADMIT_LIMIT
    H + B(s)     <= F(s) + ADMIT_LIMIT

``m(s)`` is the most candidates of the shape, whose template writes lengthen
the front block's walk. ``F(s)`` is the time from the first coefficient beat
to the walk start on an idle engine with the beats at full rate, as measured.
``B(s)`` is the longest that the block's own units can need once the front
block may start: its templates (``m * P / 4 + 5``), its residual (MAC cycles
``+ 14``), and its second MAC stage and boundary words, which follow the
front block's residual and words (``2`` plus the larger of second-stage
cycles ``+ 14`` and ``P / 4 + 8``, after a gap of 2). Both are printed by
``model/spe_model.py --budget``.

==============  ========  =====
shape           F         B
==============  ========  =====
4x4             28        22
4x8, 8x4        37, 38    29
4x16, 16x4      53, 56    45
4x32, 32x4      100, 105  98
8x8             45        37
8x16, 16x8      63, 64    54
8x32, 32x8      128       118
16x16           88        78
16x32, 32x16    184       158
32x32           328       270
==============  ========  =====

The walk of the block then starts at most ``ADMIT_LIMIT`` cycles later than
on an idle engine, however the producer paces the beats, because the rank and
the MAC array wait for the block's last beat in both cases. The figures pass
through five registers with one comparison a stage, and the head's shape
selects the registered result. Every term only falls between events, so a
figure a few cycles old is still a bound, except after a pairing: a start
waits six cycles after each pairing. A write to ``ADMIT_LIMIT`` takes effect
two cycles after the ring access.

An 8x8 block reaches its sign word 87 cycles after its last coefficient beat
when the engine is idle. Admission adds at most ``ADMIT_LIMIT`` cycles, and
the template writes of the block behind it can lengthen its walk by up to 8
cycles, so its latency is at most ``95 + ADMIT_LIMIT`` cycles, 135 at the
reset value of 40. Sustained 8x8 blocks are admitted every 42 cycles. A lower
limit shortens the latency until the front end can no longer prepare a block
while the one ahead walks, and then the interval grows.

MAC array
~~~~~~~~~

The MAC array reads one bank word (16 coefficients) a cycle. Each of the
``MAC_LANES`` lanes holds a multiplier and an adder. ``MAC_LANES`` is 16.
With 8 lanes every pass of a word takes two cycles, so every shape takes
exactly twice the cycles below.

The first stage takes two passes over each word. In the first pass lane ``i``
multiplies coefficient ``i`` by ``Bv[v][0]`` and the products of equal column
are summed into ``a[u]``. In the second pass it multiplies by ``Bh[u][0]`` and
the products of equal row are summed into ``b[v]``. A word of a block narrower
than 16 holds several rows, so the column sums fold lanes ``W`` apart and the
row sums add groups of ``W`` lanes.

The second stage gives every lane one boundary output and broadcasts one
``a[u]`` or ``b[v]`` a cycle. If ``W + H <= 16`` the top-row and left-column
outputs run side by side for ``max(W, H)`` cycles. Otherwise the top row runs
in passes of 16 outputs of ``W`` cycles each and the left column in passes of
16 outputs of ``H`` cycles each.

=============  ===================  ==============  ===========
shape          first stage cycles   second stage    total
=============  ===================  ==============  ===========
4x4            2                    4               6
8x8            8                    8               16
16x16          32                   32              64
32x32          128                  128             256
=============  ===================  ==============  ===========

The coefficient bank is released when the first stage has read its last word.

The lane count was measured on the frozen RTL at 16 and 8 lanes (run record
MAC lane count). Eight lanes take 1,908 um2 (11%) off the synthesized cell
area and keep the 44-cycle interval, but the sustained 8x8 sign latency rises
from 131 to 156 cycles and the 4x32 and 32x4 partitions need 1.32 cycles a
sample, because their MAC work then exceeds their store cycles. Eight lanes
therefore miss two bench goals. The RTL cannot be built with 24 lanes, because
it divides one 16-coefficient bank word among the lanes. The frozen design
keeps 16 lanes for this release, since the outline was fixed on it. A smaller
engine would be a derivative with its own outline, and halving the lanes alone
does not meet the goals.

Template generator
~~~~~~~~~~~~~~~~~~

The generator forms ``m_k * Bv[v_k][0]`` and ``m_k * Bh[u_k][0]`` once per
candidate, then multiplies them by the basis values of four positions a cycle,
so a candidate takes ``ceil(P / 4)`` cycles. It replicates the ``P`` entries
into every group slot, writes zeros in the unused lanes, and writes the
1,024-bit word for candidate ``k`` to address ``32*half + k`` of the template
store as soon as the word is complete. It takes one block at a time, and
blocks alternate between the halves. A block's templates start when the walk
two blocks ahead has issued its last read, so the walk waits whenever a
block's template cycles exceed the store cycles of the block ahead of it (a
4x8 block after a 4x4 block, 24 cycles against 8).

Neighbor fetch
~~~~~~~~~~~~~~

The fetch keeps the extrapolated neighbors. North writes go to the line
buffers or the left buffer as the header says. For each admitted block it
reads the prediction beats, reads the line-buffer words of the top row and the
left-buffer words of the left column one word a cycle, and delivers the
boundary differences ``d[0..63]`` and the availability mask to the walk.

A neighbor write accepted before or in the same cycle as a block's first
prediction beat is visible to that block's fetch, and one accepted after it is
not. The north port holds ``nbr_ready`` low from the cycle after a first
prediction beat is accepted until that block's fetch has read its last word or
the block is dropped, so no later write can reach the buffers first.

Walk, lanes, trees and minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walk controller starts a block once its templates are written, its
residual and boundary differences are ready, and the previous block's reads
are issued. It then issues one template-store read a cycle, except in a cycle
that the template generator takes for a write:
candidate 0 into the twin register, the group templates, and the walk
templates. Each read carries an operation that reaches the lanes with the
data three cycles later. The first operation loads the twin register and
loads every lane with ``d - r`` of its own position, which is formed and
registered beside the lanes in the cycle before. Each group operation then
reads the templates from the top group bit down and copies the lanes 32, 16
or 8 below, adding the masked group template, so that every group slot holds
its own hypothesis. The walk operations add or subtract a walk template.
Because the read sequence is fixed, the next address is always known a cycle
ahead.

The hypothesis update (lane register, add or subtract, lane register) closes in
one cycle. Each lane also adds the twin register to its value for the twin
tree. The two cost trees reduce the masked absolute values in pipeline stages
and give the ``G`` group costs of both hypotheses. The last stage of the
trees keeps, for each group, the lower of the walked and the twin cost (the
walked one on a tie). The running minimum compares that cost with the group's
best so far and registers the result in the same cycle. A strict comparison
keeps the earlier step on a tie, which is the order of the model. After the last step a final reduction across groups
forms the sign word.

Sign output
~~~~~~~~~~~

Sign words leave in block order from a two-entry queue, so backpressure on
``sign_ready`` for up to two blocks does not stall the walk.

Memories
--------

Every SRAM sits behind a wrapper. The views are the ASAP7 platform's fake
SRAMs, characterized at the typical corner only, so their timing carries a
10% derate and figures that rest on them are estimates.

======================  =====  ======================  ============  ===============================================
use                     count  macro                   size (um)     organization
======================  =====  ======================  ============  ===============================================
above line buffer       8      ``fakeram_256x64``      16.72 x 42.0  four 16-bit extrapolated values a word
left buffer             1      ``fakeregfile_64x64``   8.36 x 28.0   four 16-bit values a word, read and write ports
coefficient bank        2      ``fakeram7_64x256``     33.25 x 46.8  16 coefficients a word, one block a bank
template store          4      ``fakeram7_64x256``     33.25 x 46.8  one 1,024-bit word across the four macros
======================  =====  ======================  ============  ===============================================

Line buffers
~~~~~~~~~~~~

The above neighbors of a picture row are kept per column group of four
columns. Luma uses macros 0 to 3 with group ``c`` in macro ``c mod 4`` at word
``c / 4`` (1,024 groups, 4,096 columns). Cb uses macros 4 and 5 and Cr macros
6 and 7, with group ``c`` in macro ``4 + c mod 2`` or ``6 + c mod 2`` at word
``c / 2`` (512 groups each). A write replaces a whole word, since the macros
have no write mask.

Left buffer
~~~~~~~~~~~

The left neighbors of the current CTU are kept per row group of four rows:
luma at words 0 to 31 (128 rows), Cb at 32 to 47 and Cr at 48 to 63 (64 rows
each). The register file has separate read and write ports, both clocked by
``clk``. The fetch never reads a word that a write in the same cycle changes,
because writes are held off during a fetch.

Coefficient banks and template store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds one block: word ``i`` holds raster positions ``16i`` to
``16i + 15``, a 32x32 block in 64 words. The template store holds two halves
of 32 words, of which a block uses ``n``. Lanes ``16t`` to ``16t + 15`` of a
template word are in store macro ``t``. A write takes the store in the cycle it
is offered and the walk holds its read for that cycle, so a block still
occupies the store for its reads plus the next block's writes. The store
wrapper asserts that no macro sees a read and a write in one cycle. The fake SRAMs
do not define a read and a write to one address in one cycle, and the engine
never issues one.

Clocks, resets and modes
------------------------

=============  ==================  =========  ==================================================
clock          ``func``            ``shift``  sinks
=============  ==================  =========  ==================================================
``clk``        1.0 GHz             100 MHz    every core register, all 16 SRAM clock pins
``ring_clk``   200 MHz, async      100 MHz    ring node
=============  ==================  =========  ==================================================

Either clock may run below its ``func`` frequency, at any ratio to the other.

Each reset is synchronized into its own domain by two registers and used
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
domain's logic sees it from the third rising edge after the pin falls, and a
beat accepted at the two edges before belongs to the aborted traffic and is
dropped. The port handshake registers clear only at that third edge, so each
ready and valid output is the AND of its register and the domain's
synchronized reset, and no port takes or offers a beat at an edge at which the
logic behind it is in reset. Each reset is also synchronized into the other
domain. Every crossing between the domains goes through ``spe_sync`` or the
four-phase register handshake, and is bounded in the SDC by
``set_max_delay -ignore_clock_latency``.

Clock gates are ``ICGx*`` cells behind ``spe_clock_gate``, with the test enable
on ``scan_en``. Every flop is scanned in 16 chains, chain 15 alone on
``ring_clk``. The SRAMs are not in the chains. The ``func`` constraints hold
``scan_en`` at 0. The ``shift`` constraints hold 1 on the scan flops' ``SE``
pins and leave the clock gates' test enables free, because the timer passes no
clock edge through a gate whose test enable is held at 1.

Insertion delay is at most 350 ps to every sink, SRAM clock pins included, and
skew at most 80 ps, in both modes at SS and FF. SRAM clock pins are taken off
the tool's macro tree and hung on the register tree, and may be scheduled up
to 30 ps early.

Floorplan
---------

The macro is a rectangle of 1.6:1 at 54% utilization, counted as standard
cells with taps (no fill or decap) plus macros over the core. The plan's first
estimate was 7,600 um2 of cells and 15,189 um2 of macros, about
260 x 162.5 um. The RTL was frozen at commit 596d42b, because placement met
its timing gate without a further RTL change and the worst paths after it are
wires rather than logic.

The freeze moved to commit 9e8617c for one change, made because the rtl check
of the sign-off command failed on register bits that only ever loaded a
constant and had no reset: the LSB of every template entry, the low bit of the
register file's answer code and the low bit of the intake's MAC step.
Synthesis replaced each with its constant, while the check took the RTL bit as
unknown until its first load. These bits are now written as constants. Every
port behaves as in the frozen RTL after reset, and the outline below is
unchanged (run record Register names for the RTL check, section Constant
bits).

The outline is fixed at RTL freeze from the routed design of the second routed
pass, which holds 20,907.2 um2 of standard cells with taps (150,833 cells) and
15,188.6 um2 of macros. The core area is A = (20,907.2 + 15,188.6) / 0.54 =
66,844.0 um2. The die height h solves (1.6 h - 2 m)(h - 2 m) = A for the core
margin m = 1.08 um, which gives 206.1 um, rounded up to 206.5 um. The die is
therefore 330.4 x 206.5 um, 68,227.6 um2. Until then the die followed the
synthesized netlist (18,707 um2 of cells with scan flops) at 320.0 x 200.0 um,
on which the second routed pass ran at 57.5%. The macro
placement, the template channel, the pin edges, the power grid and their
derivations are given in the floorplan document (Majorca-SPE floorplan).

=====================  ==========================================================
edge                   contents
=====================  ==========================================================
west                   ``coef_*``, ``pred_*``, coefficient banks facing the MAC array
north                  ``nbr_*``, eight line buffers in facing pairs, the left buffer
centre                 template store 2x2 with a 45 um channel for the lanes
east                   ``sign_*``, the end of the cost trees and the running minimum
south                  ``ring_*``, ``scan_*``, clocks and resets
=====================  ==========================================================

Cell count
~~~~~~~~~~

The estimate for the engine is about 48,000 standard-cell instances. The
sign-off limits set 96,000 cells, and the size check of the sign-off command
allows 1.5 times that, so the ceiling is 144,000 synthesized cells. The
frozen RTL (9e8617c) synthesizes with the flow's settings to 129,813 cells
and 17,405 um2, 2.7 times the estimate and within the ceiling. The size
check, which leaves out buffers and ties, counted 120,960 cells on that
netlist (run record Register names for the RTL check, section Constant bits).

The table divides the count by unit. It comes from a synthesis of the same
RTL with the same settings that keeps the boundary of each unit, so no logic
is shared or folded across units, and it has 9.6% more cells than the flat
synthesis (run record Cell count per unit). Cells include the 15 SRAM macros
and the 62 clock gates, and the area leaves the macros out.

=====================  ======================  ========  ========  ===========
unit                   module                  cells     flops     area (um2)
=====================  ======================  ========  ========  ===========
coefficient intake     ``spe_coef_intake``     6,650     1,127     832.8
candidate select       ``spe_cand_select``     6,999     573       831.9
coefficient banks      ``spe_coef_bank``       608       1         58.8
MAC array              ``spe_mac_array``       53,864    6,118     6,583.9
template generator     ``spe_template_gen``    7,631     1,583     1,104.9
template store         ``spe_template_store``  19        0         1.3
neighbor fetch         ``spe_nbr_fetch``       9,563     2,197     1,252.8
walk control           ``spe_walk_ctrl``       460       64        55.7
hypothesis lanes       ``spe_hyp_lanes``       25,899    4,274     3,586.7
cost trees             ``spe_cost_tree``       25,309    2,650     3,593.4
running minimum        ``spe_run_min``         3,521     611       465.5
sign output            ``spe_sign_out``        293       67        40.5
register ring          ``spe_reg_ring``        1,399     267       187.7
top level              ``majorca_spe``         7         4         1.4
total                                          142,222   19,536    18,597.4
=====================  ======================  ========  ========  ===========

The engine is larger than the estimate for the reasons below. Figures by
unit are from the table above, the others from the flat netlist of 9e8617c.

* The registers alone are 19,138 flops, 14.7% of the cells and 32% of the
  area (5,581 um2). Every flop is kept as the RTL writes it, so the per-lane
  copies of the hypothesis controls are not merged. The MAC array holds 6,118
  flops, the lanes 4,274, the cost trees 2,650 and the fetch 2,197.
* The MAC array has 16 lanes, each with a multiplier, an accumulator and a
  basis lookup, and takes 53,864 cells, 38% of the table. The first
  synthesis counted 39,079 generic cells for 16 lanes against 24,726 for 8
  (run record First synthesis).
* The hypothesis lanes, their twins, the two cost trees and the running
  minimum take 55,189 cells, more than the estimate for the whole engine.
  Their contents are those that the architecture sets.
* Adders are built as Sklansky prefix networks and mapped in one
  timing-driven ABC run at the slow corner over LVT, RVT and SLVT cells. ABC
  maps to cells with one output, so the kit's full adder is never used.
  Before mapping the design holds 1,221 adders and comparators of 13,781 bits
  and 86 multiply-accumulate cells. After it the netlist has 20,830 XOR and
  XNOR cells and 6,955 majority cells, 21% of all cells.
* The timing-driven mapping adds 8,833 buffers and 9,628 inverters, 14% of
  the cells.

Scan and hold add nothing to this count. The floorplan step swaps each flop
for a scan flop of the same size, one for one, which raised the cell area of
the RTL of 596d42b from 17,311 to 18,707 um2. Hold buffers, clock buffers,
repair buffers and taps arrive in layout, so the routed design of the fourth
pass holds 151,865 cells (``scripts/outline.tcl``), 17% more than its
synthesis (129,343), among them 8,997 hold buffers (``scripts/cell_shares.tcl``,
run record Fourth pass).

Timing budgets
~~~~~~~~~~~~~~

The clock period is 1,000 ps at SS. Setup uncertainty (30 ps) and the 5% late
derate leave about 920 ps for a register-to-register path. The budgets below
set the pipeline of the units that the review named.

================================================  ===========================================
path                                              budget
================================================  ===========================================
template store read (typical view, +10%)          about 250 ps clock to output, then a register
hypothesis update: lane, add or subtract, lane    one 18-bit adder and a select, about 350 ps
running minimum: compare, select, register        one 23-bit compare and a select, about 300 ps
input port to its register                        1,000 - 450 (coefficients) = 550 ps
output register to port                           1,000 - 400 (signs) = 600 ps
================================================  ===========================================

Hold is closed at FF with 10 ps of uncertainty. The fake SRAM inputs need
about 50 ps of hold at every corner, which buffers on the SRAM inputs must
cover, and hold buffers must stay under 10% of the cell area.

Clock insertion
~~~~~~~~~~~~~~~

Every sink, SRAM clock pins included, must see at most 350 ps of insertion and
at most 80 ps of skew at SS and FF. A tree across a 315 um die takes about
nine buffer levels. The SRAM clock pins may be up to 30 ps early, which helps
both the derated read path and hold on the SRAM inputs while the skew stays
inside 80 ps. The clock tree document (Majorca-SPE clock tree) gives the tree
structure and the measured table per sink group.
