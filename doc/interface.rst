Majorca-SPE interface
=====================

The engine has five interfaces: two west input streams (coefficients and
prediction boundary), the north neighbor writes, the east sign words and the
south register ring. Every data port uses valid and ready. A transfer happens
at a rising clock edge at which both are high. A producer may lower valid, or
change its beat, before the transfer. Every input is registered at the port
and every output comes from a register, each ready and valid through one gate
with its domain's synchronized reset. A ready output may be low while valid is
low, and the engine never waits for valid before raising ready.

Ports
-----

==================  ====  =====  ===========  ====  ===================================================
port                dir   bits   clock        edge  use
==================  ====  =====  ===========  ====  ===================================================
``clk``             in    1      -            S     core clock
``rst_n``           in    1      async        S     core reset, active low
``ring_clk``        in    1      -            S     ring clock
``ring_rst_n``      in    1      async        S     ring reset, active low
``coef_valid``      in    1      clk          W     coefficient beat valid
``coef_ready``      out   1      clk          W     coefficient beat accepted
``coef_hdr``        in    32     clk          W     block header, on every beat
``coef_data``       in    256    clk          W     16 coefficients
``pred_valid``      in    1      clk          W     prediction beat valid
``pred_ready``      out   1      clk          W     prediction beat accepted
``pred_first``      in    1      clk          W     first beat of a block
``pred_tag``        in    4      clk          W     block tag
``pred_data``       in    160    clk          W     16 prediction samples
``nbr_valid``       in    1      clk          N     neighbor write valid
``nbr_ready``       out   1      clk          N     neighbor write accepted
``nbr_data``        in    160    clk          N     neighbor write
``sign_valid``      out   1      clk          E     sign word valid
``sign_ready``      in    1      clk          E     sign word taken
``sign_data``       out   32     clk          E     sign word
``ring_in_valid``   in    1      ring_clk     S     ring byte valid
``ring_in_ready``   out   1      ring_clk     S     ring byte accepted
``ring_in_first``   in    1      ring_clk     S     first byte of a frame
``ring_in_data``    in    8      ring_clk     S     ring byte
``ring_out_valid``  out   1      ring_clk     S     ring byte valid
``ring_out_ready``  in    1      ring_clk     S     ring byte taken
``ring_out_first``  out   1      ring_clk     S     first byte of a frame
``ring_out_data``   out   8      ring_clk     S     ring byte
``scan_en``         in    1      both         S     scan shift enable, clock gate test enable
``scan_in``         in    16     both         S     scan chain inputs
``scan_out``        out   16     both         S     scan chain outputs
==================  ====  =====  ===========  ====  ===================================================

Port timing
~~~~~~~~~~~

=====================  ===============  ================  ====================
interface              input delay      output delay      clock
=====================  ===============  ================  ====================
coefficients           450 ps           450 ps            ``clk``
prediction boundary    550 ps           550 ps            ``clk``
neighbor writes        500 ps           500 ps            ``clk``
sign words             400 ps           400 ps            ``clk``
register ring          2.0 ns           2.0 ns            ``ring_clk``
scan                   30% of period    30% of period     both
=====================  ===============  ================  ====================

A ready signal takes the figure of its interface. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and every output carries 5 fF. Delays count from the mean
clock arrival at the engine's registers.

Coefficient beats
-----------------

A block of W x H coefficients takes ``W*H/16`` beats. Beat ``i`` carries
raster positions ``16i`` to ``16i + 15``. Coefficient ``t`` of a beat is
``coef_data[16t+15:16t]``, a two's-complement value. The header travels with
every beat.

===========  =====  =====================================================
bits         field  meaning
===========  =====  =====================================================
3:0          tag    block tag, counts modulo 16
4            first  1 on the first beat of a block
6:5          comp   0 luma, 1 Cb, 2 Cr, 3 illegal
8:7          lw     log2(W) - 2
10:9         lh     log2(H) - 2
12:11        trh    horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII
14:13        trv    vertical transform, coded as trh
24:15        col    picture column of the block in units of four samples
29:25        row    row of the block within the CTU in units of four samples
30           above  above neighbors available
31           left   left neighbors available
===========  =====  =====================================================

The block's fields are taken from its first beat. Later beats of the block
must carry ``first = 0``, and their other header bits are ignored. A transform
type of 3 is decoded as DCT-II, and a component of 3 gives a block with no
available neighbor, whose sign word carries its count and mask with all signs
zero. Either one, or both together, adds one to ``ERROR_COUNT``.

A first beat that arrives before the current block's last beat ends that block
early. The missing coefficients are taken as zero, the block is processed and
gives its sign word, ``ERROR_COUNT`` increases by one, and the new beat starts
the next block. A beat with ``first = 0`` that arrives while no block is open
is discarded and not counted.

Prediction beats
----------------

A block's prediction boundary takes ``ceil((W+H)/16)`` beats in boundary order
(top row ``x = 0 .. W-1``, then left column ``y = 0 .. H-1``). Sample ``t`` of
beat ``i`` is boundary position ``16i + t`` at ``pred_data[10t+9:10t]``,
unsigned. Samples past the last position are ignored. ``pred_first`` marks the
first beat and ``pred_tag`` carries the block's tag on every beat. The same
rules as for coefficient beats apply to an early first beat (the missing
samples are taken as zero) and to a stray beat with ``pred_first = 0``.

Matching the two streams
~~~~~~~~~~~~~~~~~~~~~~~~

The engine pairs the two west streams by tag. It takes a block's coefficient
beats into a bank before the block is paired, and the block then waits for
its first prediction beat. When that coefficient block and the first
prediction beat at the head of its port are both waiting and their tags
differ, the older block is dropped whole from its stream, adds one to
``DROP_COUNT`` and nothing to ``ERROR_COUNT``. The coefficient block with tag
``tc`` is older than the prediction block with tag ``tp`` when
``(tp - tc) mod 16`` is 1 to 8. In normal traffic the tags agree and nothing
is dropped.

Either stream may lead the other by one whole block. Every coefficient beat
of a block is taken before any of its prediction beats is offered, provided
that the prediction beats of every earlier block have been sent. Every
prediction beat of a block is taken before any of its coefficient beats is
offered, provided that the coefficient beats of every earlier block have been
sent. A producer that keeps to this lead never waits on one port for the
other, though either port may wait for the engine.

Neighbor writes
---------------

A neighbor write replaces one buffer word: four columns of the row above, or
four rows of the column to the left, of one component.

=============  ============================================================
bits           field
=============  ============================================================
1:0            component: 0 luma, 1 Cb, 2 Cr, 3 illegal (write ignored)
2              side: 0 above (line buffer), 1 left (left buffer)
12:3           index: column group for above, row group within the CTU for left
31:13          reserved, ignored
32i+47:32i+32  nearest sample ``s1`` of column or row ``i`` (i = 0..3)
32i+63:32i+48  next sample ``s2`` of column or row ``i``
=============  ============================================================

Samples are 10-bit values in the low bits of each 16-bit field, and the upper
six bits are ignored. The stored value is ``2*s1 - s2``. An above index selects
column group ``col`` of the coefficient header, from bits 9:0 for luma (0 to
1023) and bits 8:0 for chroma (0 to 511). A left index selects row group
``row``, from bits 4:0 for luma (0 to 31) and bits 3:0 for chroma (0 to 15).
The other index bits are ignored, and so are bit 9 of ``col`` and bit 4 of
``row`` in the header of a chroma block. An illegal component adds one to
``ERROR_COUNT`` and changes nothing.

Visibility
~~~~~~~~~~

A neighbor write accepted before or in the same cycle as a block's first
prediction beat is visible to that block, and one accepted in a later cycle is
not. The engine holds ``nbr_ready`` low from the cycle after a first prediction
beat is accepted until that block's neighbors have been read. A write can
therefore wait for as long as first prediction beats keep arriving, so a
producer writes a block's neighbors before its prediction beats. A producer
must not make the neighbor writes wait for the coefficients of a block
whose prediction beats it has already sent, nor make that block's coefficient
beats wait for a neighbor write. A block whose columns reach past
the last column group wraps to group 0, and a block whose rows reach past the
CTU wraps to row group 0.

Sign words
----------

One sign word leaves for every admitted block, in the order of admission.

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
7:0        signs   bit ``k`` is the sign of candidate ``k``, 1 negative
11:8       count   number of candidates ``n``, 0 to 8
27:12      mask    candidate mask, bit ``j`` for region index ``j = 4v + u``
31:28      tag     the block's tag
=========  ======  ============================================================

Candidate ``k`` is the coefficient at the ``k``-th set bit of the mask,
counting from bit 0, so the sign bits follow the raster order of the region.
Sign bits at and above ``count`` are zero.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With no backpressure on ``sign_ready``, and with every block's prediction
beats sent no later than its coefficient beats, an 8x8 block's sign word leaves
within ``95 + ADMIT_LIMIT`` cycles of the acceptance of its last coefficient
beat, whatever blocks precede it and however the beats are paced. The limit of
144 cycles therefore holds for ``ADMIT_LIMIT`` from 0 to 49, which includes
the reset value of 40 (135 cycles). Sustained 8x8 blocks with eight
candidates are taken at one block every 72 cycles or faster. Over a uniform
4:2:0 partition (see the specification, Cycle budget) the engine needs at
most 1.25 cycles a sample.

Register ring
-------------

The ring carries frames of six bytes on ``ring_clk``. A node receives a whole
frame, acts on it and sends it on.

======  ======  ================================================================
byte    field   meaning
======  ======  ================================================================
0       hop     0 addresses this node, 255 marks a frame already answered
1       cmd     bits 3:0 register address, bit 4 write, bits 6:5 response, bit 7 zero
2 .. 5  data    32-bit data, byte 2 least significant
======  ======  ================================================================

``ring_in_first`` and ``ring_out_first`` are set on byte 0. A node forwards a
frame with hop 255 unchanged and a frame with any other nonzero hop with the
hop decreased by one. It answers a frame with hop 0: it performs the access,
writes the response code and, for a done read, the register value into the
data bytes, and sends the frame on with hop 255. The data bytes of a write and
of a response 2 or 3 go on unchanged. A node holds one frame at a time (store
and forward). Both engines of the codec are identical and need no strap.

========  ==============================================================
response  meaning
========  ==============================================================
0         not answered
1         done
2         core in reset, no access made
3         bad address, or a write to a read-only register, no access made
========  ==============================================================

Framing
~~~~~~~

A byte with ``ring_in_first = 0`` that arrives while no frame is open is
discarded. A byte with ``ring_in_first = 1`` that arrives inside a frame drops
the partial frame and starts a new one. Bytes after the sixth are discarded
until the next first byte. After a ring reset the node discards bytes until a
first byte.

Registers
~~~~~~~~~

The registers are in the core domain and reset with the core.

=======  ================  ======  ============  ==================================================
address  name              access  reset         meaning
=======  ================  ======  ============  ==================================================
0        ``ID``            RO      0x5350_4531   engine identifier
1        ``ADMIT_LIMIT``   RW      40            admission limit in cycles, bits 9:0, upper bits read 0
2        ``BLOCK_COUNT``   RO      0             sign words sent, wraps at 2^32
3        ``DROP_COUNT``    RO      0             blocks dropped on the west ports, wraps at 2^32
4        ``ERROR_COUNT``   RO      0             illegal headers on the west and north ports, wraps at 2^32
5        ``SCRATCH``       RW      0             free for software
6        ``REVISION``      RO      0x0000_1200   layout release, bits 15:8, and metal revision, bits 7:0
7 .. 15  -                 -       -             bad address
=======  ================  ======  ============  ==================================================

``REVISION`` reads 0x12 in bits 15:8 for release 1.2 and 0 in bits 31:16. Its
metal revision in bits 7:0 is 0 as the layout of release 1.2 is drawn, and
each metal-only change of that layout steps it. A write to ``REVISION`` ends
with response 3, as for the other read-only registers.

The ring node reaches the registers by a four-phase request and acknowledge. A
write takes effect once, and a read returns the value at the cycle the core
acknowledges. The three counters are registered behind their events, so a
count appears one cycle after the sign word, drop or illegal header that
caused it.

Resets
------

Each reset pin is sampled by two registers on its own domain's clock, and the
domain's ports follow it at the edges below. Edges are rising edges of that
clock. The pin falls between edges E0 and E1 and rises between R0 and R1,
where R0 is E1 or a later edge.

==========  ====================================================================================
edges       ports of the domain
==========  ====================================================================================
E1, E2      work as before, and an input beat taken here is dropped with the traffic in flight
E3 to R3    take and offer nothing, with ready and valid low
from R4     take beats again
==========  ====================================================================================

Ready and valid fall after E2 and ready rises again after R3. A pulse that
covers E1 alone (R0 is E1) therefore stops the ports at E3 and E4, and they
take beats again at E5. A pin edge inside the setup window of E1 or R1 may be
seen one edge later, which moves the edges that follow it by one.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every block in flight, with no sign word for it, the port
registers, the admission state and the registers. The contents of the line
buffers and the left buffer are not cleared and are invalid after a core
reset: before a block uses a neighbor, the user must write its word again or
clear the matching availability flag. After the reset both west ports discard
beats until a first beat, then pair the streams by tag as above. The ring
keeps running. While the core is in reset the ring node answers every access
with response 2. An access whose request is pending when the core reset acts
also ends with response 2, and a write that took effect before the reset is
undone by it. If the core leaves reset and finds a request already raised,
it acknowledges that request with response 2 and makes no access, so a core
reset too short for ``ring_clk`` to see cannot hang the ring.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring node, with any frame it holds. The core keeps
running. A register access that the core has already made stays made, and its
answer is lost with the frame. The core takes a new request only after it has
seen the request low, so a ring reset never creates or repeats an access.
