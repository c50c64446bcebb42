Majorca-SPE design review
=========================

The plan was reviewed against the requirements before design work began, and
a second review of the plan followed. Each finding is listed with its failing
case, the change made to the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``+test=NAME`` in design.json).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back 8x8 blocks with eight candidates. The template store is
       single-ported and a template word spans all four macros, so 2 group
       reads, 63 walk reads and 8 writes need 73 store cycles against the
       72-cycle interval.
     - high
     - Candidate 0 is held in a lane-side twin register and scored by a second
       tree, so an 8x8 block reads 34 words and writes 8 (42 cycles). A
       template write takes the store in the cycle it is offered and the walk
       holds its read for that cycle. The store wrapper asserts that no macro
       sees a read and a write in one cycle.
     - ``workload``: ``block_interval_cycles`` at most 72, with the store
       assertion active in every run.
   * - R2
     - With one hypothesis a group a cycle, 4x16 luma with 4x8 chroma needs
       about 2.0 cycles a sample.
     - high
     - Every lane also scores the twin hypothesis with candidate 0 flipped,
       which halves every walk. The rate is defined over uniform 4:2:0
       partitions at maximum candidates, worst case 1.20 cycles a sample.
     - ``workload``: ``cycles_per_sample`` at most 1.25 over every partition.
       ``shapes``: every shape.
   * - R3
     - Luma 8x8 blocks at picture columns 0 and 640 in CTU row 1 carried the
       same column within the CTU and fetched the same line-buffer words.
     - high
     - The header carries the picture column in units of four samples
       (10 bits), and an above write's index is the picture column group.
     - ``review`` (case file ``r3_ctu``): two CTU rows whose above rows differ
       at CTU 0 and CTU 5.
   * - R4
     - ``rst_n`` falls after 9 of 16 beats of a 16x16 block and the producer
       resumes mid-block, so beats matched by order mix blocks.
     - high
     - The header travels with every beat with a first flag and the tag.
       Prediction beats carry ``pred_first`` and ``pred_tag``. After a core
       reset both ports discard beats until a first beat, then drop the older
       block until the tags agree.
     - ``reset_core``: reset at every coefficient and prediction beat offset of
       a 16x16 block, later sign words checked by tag, and a block offered in
       the first cycle after the reset.
   * - R5
     - ``ring_rst_n`` falls inside a frame for the next node, and the node then
       reads a data byte as a hop count.
     - high
     - ``ring_in_first`` and ``ring_out_first`` mark frame starts. After a
       reset a node discards bytes until a frame start, and a frame start
       inside a frame drops the partial frame.
     - ``reset_ring``: reset at every byte offset of frames for hop 0 and
       hop 1, then every register of both nodes written and read back.
   * - R6
     - The core acknowledges a ring write, then ``rst_n`` clears the
       acknowledge before the ring samples it, so the ring stalls and the core
       repeats the stale write.
     - high
     - Four-phase handshake. Each reset is synchronized into the other domain.
       The ring node answers with response 2 while the core is in reset, and
       the core takes a request only after it has seen it low since its reset
       ended.
     - ``ring``: ``rst_n`` swept over 16 ``clk`` offsets after a request, with
       a frame for the other node during a long core reset. ``reset_ring``:
       ``ring_rst_n`` across the acknowledge.
   * - R7
     - An 8x8 block with only its DC coefficient gives four groups for one
       sign bit, and the groups add stale templates.
     - medium
     - ``G`` is at most ``2^(n-1)``. A block with ``n = 0`` is not walked and
       gives a sign word with a count of zero.
     - ``review`` (``r7_few``): n = 0 to 3 on 4x4 and 8x8 and one block of
       every other shape. The model's self-test checks that every walk covers
       exactly ``2^n`` hypotheses.
   * - R8
     - A 30 um template channel leaves about 2,490 um2 for about 1,855 um2 of
       lane logic before the twins.
     - medium
     - A channel of about 45 um, the trees finished east of the store, and
       soft blockages only a few microns deep at the pin faces.
     - CI placement check: instance density in the channel at most 55%, and
       global-route overflow at its mouths.
   * - R9
     - An all-maximum 32x32 DCT-II block drives the lane value beyond 16 bits.
     - medium
     - Every width comes from the model's worst-case bounds
       (``model/spe_model.py --bounds``).
     - ``review`` (``r9_extreme``): extreme blocks for every size and
       transform pair.
   * - R10
     - Sixteen SRAM clock pins, and 40 ps of early clock leaves 10 ps of the
       80 ps skew limit.
     - low
     - All SRAM clock pins are found by query and scheduled at most 30 ps
       early.
     - The insertion and skew table lists all 16 pins at SS and FF in both
       modes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 4 ns core reset during a pending register access is too short for
       ``ring_clk`` to see. The ring keeps its request high and the core,
       after its reset, waits for the request to fall, so the ring hangs.
     - high
     - A core that leaves reset with the request already high acknowledges it
       with response 2 and makes no access.
     - ``ring``: a 4 ns core reset pulse during a pending access, then a
       normal access.
   * - S2
     - A sparse 32x32 block (n = 1) occupies the MAC array for 256 cycles but
       leaves only 3 walk cycles, so an 8x8 block admitted behind it misses
       the 144-cycle latency.
     - high
     - Admission starts a block only when the block two ahead has started its
       walk and the MAC array's and the template generator's countdowns and
       the walk's remaining reads let its own walk start at most
       ``ADMIT_LIMIT`` cycles later than on an idle engine, so the MAC work of
       the blocks ahead counts as well as their walks.
     - ``latency``: 8x8 blocks behind sparse and full 32x32 blocks, each
       within 144 cycles; ``latency_paced``: the same behind 32x32 blocks
       paced one beat every 1 to 4 cycles, a mixed sequence and random
       traffic; ``admission``: an 8x8 block behind a waiting 32x8 walk within
       ``95 + ADMIT_LIMIT`` cycles.
   * - S3
     - A neighbor write and a block's first prediction beat accepted in the
       same cycle had no defined outcome.
     - medium
     - Such a write is visible to the block.
     - ``review`` (``visibility``): the write and the first beat accepted in
       one cycle, and writes before and after.
   * - S4
     - The order of the signs in the sign word was not defined against the
       position mask.
     - medium
     - Sign bit ``k`` belongs to the ``k``-th set bit of the mask in raster
       order, and a one means negative.
     - Every sign word of every run is compared with the model, which numbers
       candidates that way.
   * - S5
     - Neighbor writes accepted in the two cycles before a core reset acts are
       dropped, and later blocks read stale neighbors.
     - medium
     - The buffer contents are invalid after a core reset. The user writes
       each word again, or clears the availability flag, before a block uses
       it.
     - ``reset_core`` uses blocks without available neighbors after the
       reset, as the interface requires.

Changes after the reviews
-------------------------

The first synthesis and the first bench runs changed two parts of the plan.
Each change was checked against the cases that the reviews had raised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A template generator that computes a whole 1,024-bit word a cycle
       (20 multipliers) took about 40,000 generic cells, most of the
       specification's estimate of about 48,000 instances for the whole
       engine. (The sign-off ceiling is 144,000 synthesized cells, 1.5 times
       the 96,000 of the limits, and the frozen RTL synthesizes to 129,813.)
       With reads always first, a slower generator could write only between
       two walks, and a 4x16 block would then exceed its store budget.
     - high
     - Four multiply lanes, one word every ``ceil(P/4)`` cycles. A write takes
       the store when offered and the walk holds its read for that cycle, so
       a block still occupies the store for its reads plus the next block's
       writes (R1 and R2 hold).
     - ``workload``: ``cycles_per_sample`` and ``block_interval_cycles``. The
       store assertion, which now fails if a read and a write meet.
   * - C2
     - An 8x8 block behind a 32x32 block with eight candidates waited for
       that block's 256 MAC cycles and then its 136-cycle walk, 192 cycles in
       all. A single counter of bottleneck work did not see that the walk of
       a block follows its own MAC work. Counting the beats and the walk
       after the MAC instead made a 4x32 partition starve the walk
       (1.31 cycles a sample), because such a block needs 93 cycles of lead.
     - high
     - Admission estimates when a block could start its walk (its MAC work
       or its templates, whichever ends later) and admits it only if it
       would then wait at most ``ADMIT_LIMIT`` cycles (reset value 40).
     - ``latency`` (sparse and full 32x32 blocks ahead), and ``workload`` over
       every partition.

Findings on the delivered design
--------------------------------

The fourth pass and its documents were read against the requirements once
the layout had closed timing. These findings changed documents and added
runs, not the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The README's layout picture drew every routing layer over the macros,
       so the macros' roles, the 45 um template channel and the north
       line-buffer row could not be read from it.
     - low
     - ``make picture`` (``scripts/floorplan_picture.py``) draws the final
       DEF with the macros outlined and named by role, the standard-cell
       density, the channel width as measured and the M8 and M9 straps,
       without signal routing.
     - runs/floorplan.png, regenerated from each pass's final database.
   * - D2
     - The documents called 96,000 the planned cell count. The
       specification's estimate is about 48,000 instances, and 96,000 is
       the sign-off ceiling's base (144,000 with its ratio).
     - low
     - The specification states the estimate, the ceiling, the measured
       count per unit at the frozen RTL and why the design is larger
       (Cell count).
     - runs/cell_count.rst (hierarchical synthesis of the frozen RTL).
   * - D3
     - The choice of 16 MAC lanes rested on an estimate of about 13 more
       cycles of 8x8 latency with eight lanes.
     - medium
     - Synthesis and the bench at 8 and 24 lanes. Eight lanes save 11% of
       cell area but add 25 cycles of 8x8 latency (156 against the limit of
       144) and miss the sample rate (1.32 cycles a sample), and 24 lanes do
       not elaborate. The frozen design keeps 16 lanes.
     - runs/mac_lanes.rst (``workload``, ``latency`` and the synthesis at
       each lane count).

Review of release 1.0
---------------------

Release 1.0 was reviewed for a fix after tape-out in metal alone, and the plan
of release 1.1 was read against the flow. Rows whose run is not yet made say
so in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-D
     - The layout holds no spare cell, and the engine identifier is a
       constant folded into the read multiplexer, so no change can be made
       in metal and vias alone and no such change could be read back.
     - high
     - Spare groups are placed after global placement (Floorplan, Spare
       cells). ``REVISION`` (address 6) carries a metal revision whose bits
       come from tie-high and tie-low pairs kept through synthesis and fixed
       side by side (Interface, Registers). A metal-only ECO stage
       (``make metal-eco``) reroutes only the changed nets.
     - Bench runs ``ring`` and ``reset_ring`` read ``REVISION``; they fail
       on a revision of 0x04 (a copy of the RTL, run by hand). The spare
       rule of the floorplan check. The trial ECO is made
       (runs/metal_eco_trial.rst), with ``frozen`` failing on its
       configuration.
   * - R-E
     - The integration notes named ``u_mac.r_store[15][15]$_SDFFCE_PN1P_/CLK``
       as the reference pin of the ``clk`` port budgets, but the delivered
       views use other registers, and the register moves with each build.
     - low
     - The notes name no register. They point to the ``-reference_pin`` of
       the delivered SDC views, which the same make writes.
     - Integration, Port budgets.
   * - R-F
     - Setup (+3.0 ps at SS, ``u_mac.acc[13][0]`` to
       ``u_mac.r_store[33][7]``) and hold (+3.0 ps at FF, ``coef_data[97]``
       into ``u_intake``) are met but thin, and the spares change the
       placement.
     - medium
     - Both paths are reported before and after the spares in the release
       1.1 pass, with the stage that holds each.
     - runs/candidate_pass.rst: unchanged by the spares at placement
       (+49.5 ps and +7.0 ps with ideal clocks); on the candidate's final
       wires +67.8 ps and +53.8 ps, with the worst setup (+6.3 ps at SS,
       held by the swap stage) and hold (+7.3 ps at FF) on other MAC store
       paths. runs/repair_pass.rst, Whole sign-off run: on the repaired
       layout the worst setup is +6.3 ps at SS (``u_hyp.u_tree.twin_lane``
       to ``twin_quad``, held by the swap stage) and the worst hold +4.1 ps
       at FF (``u_fetch.left_addr[4]`` into the left register file).
   * - P1
     - The committed 1.0 views and runs/signoff.csv cannot match a 1.1
       build, so ``rebuilt`` and ``record`` fail in a single fresh-clone
       release pass.
     - medium
     - A 1.1 pass with ``--record`` first, whose views, clock table and
       record are committed; then a fresh-clone ``make signoff`` that must
       repeat them, then the release run on that build.
     - runs/repair_pass.rst, Whole sign-off run: the repair pass's
       ``--record`` run passed and its views, clock table and record are
       committed; runs/release_1.1.rst: a fresh clone repeated every
       database and view, and its release run passed with ``rebuilt`` and
       ``record``.
   * - P2
     - An RTL edit in the trial's checkout reruns the flow from synthesis
       and replaces the database that the ECO starts from.
     - medium
     - The trial's RTL, model and bench changes are a patch applied to a
       copy (``eco/apply.sh``), and the ECO stage starts from a database
       named by path and has a sign-off configuration of its own.
     - ``make metal-eco``; runs/metal_eco_trial.rst (the trial started from
       the candidate's final folder by path and rebuilt nothing of it).
   * - P3
     - An own comparison of the GDS would duplicate the command's ``frozen``
       check and miss the threshold-voltage layers.
     - low
     - The ECO's configuration judges the metal-only property with
       ``[frozen]`` (``base_layers`` and the held metal and via layers).
     - runs/metal_eco_trial.rst: every kept kind and layer unchanged, 0 cells
       added, moved or resized; ``frozen`` fails on its ``except`` list,
       which is open.
   * - P4
     - The only reroute that works is the whole design's, which changes
       every metal and via mask.
     - high
     - The ECO stage routes the changed nets in a session where every other
       net is special, and splices their wires back.
     - runs/metal_eco_trial.rst: 143,875 held nets equal the start's; the
       changed nets' whole wires are removed, so M1 to M7 change, which is
       open.
   * - P5
     - Spare scan flops stop scan stitching ("N scan flops but M reached")
       or fail the chain rule of the floorplan check.
     - medium
     - The spares are created after stitching and are left out of it and
       of the chain rule by their prefix ``spare_``. The placement gate
       allows only spare flops among the unclocked registers.
     - CI's floorplan check on the spares stage.
