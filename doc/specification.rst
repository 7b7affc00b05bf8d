==================================
Archerfish-BIN block specification
==================================

Archerfish-BIN (``afbin``) is the primitive binner of a headset GPU. It takes clip-space
triangles from the geometry engine, projects each one into up to eight lens-matched viewports
(four quadrants per eye), and sorts the result into per-bin lists of setup records. At the end
of each batch it sends the lists to the rasterizer bin by bin. The block is one flat partition
in ASAP7 with a 1.1 GHz core clock (``clk``, 909 ps) and a 100 MHz APB clock (``pclk``), which
are asynchronous to each other.

This document is the reference for the RTL, the reference model and the testbench. Where it
gives a number or a rule, the model implements exactly that, and the bench compares the RTL
against the model's output beat for beat.

Overview
========

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Notes
   * - ``NUM_LANES``
     - 1
     - Clip and setup lanes. 1 to 3 are accepted. Two lanes gave 155,194 cells at trial
       synthesis against the planned 85,000, so the block is built with one.
   * - Viewports
     - 8
     - Viewports 0 to 3 are the quadrants of one eye, 4 to 7 of the other.
   * - Viewport size
     - 1024 x 1024 px
     - Screen positions are signed 16.8 fixed point, so the viewport is [0, 2^18) per axis.
   * - Bins per viewport
     - 16 x 16
     - A bin is 64 x 64 px (2^14 in fixed point). Bin number = by * 16 + bx.
   * - Record IDs per batch
     - 512
     - An ordinary pair takes 1, an extended pair takes 2.
   * - Chunks per viewport per batch
     - 512
     - A chunk holds five list entries and a next pointer.
   * - Input FIFO
     - 64 primitives
     - Bypassed when empty, so an idle block adds 1 cycle. The two macros hold 64; with the
       4 staging flops in front of them the FIFO holds 68 when full, and ``geo_ready`` stays
       low while it is full. With room in the FIFO, ``geo_ready`` can also be low for some
       cycles (see `Primitive input`_).

Data flow
---------

A primitive passes these units in order.

#. The input FIFO (``ifq``) takes one primitive per handshake. ``geo_data`` and ``geo_valid``
   go straight into flops and ``geo_ready`` comes straight from a flop.
#. The replicator (``rep``) expands the primitive into one primitive-viewport pair per set bit
   of its viewport mask, lowest viewport first, and issues the pairs to the lanes in strict
   rotation (lane 0, 1, ..., ``NUM_LANES`` - 1, 0, ...). It starts each pair's plane-table read
   and tags the pair with the table buffer it reads.
#. Each lane (``lane[i]``) sets up one vertex per cycle, so it takes one pair every 3 cycles. It
   computes the lens w', the outcodes, the guard-band test, the projection to 16.8 fixed point,
   then the pair's area, facing, bin box and edge equations.
#. Each lane's bin walker (``walk[i]``) tests 2 x 2 groups of bins against the pair and queues
   the hits, then ends the pair with an end-of-pair marker.
#. Admission (``adm``) takes lane results in issue order, one per cycle, gives each pair its
   record IDs and its chunk reservation, and writes its record into the record store (``rec``).
#. The crossbar (``xbar``) passes hits from the lanes to the viewport writers. Each writer takes
   hits from the lane whose pair is next for its viewport in admission order.
#. The bin-list writers (``blw[v]``, one per viewport) append one entry per cycle to the per-bin
   lists in the head/tail tables and chunk pools.
#. Release (``rel``) walks the lists when a batch closes and sends one beat per cycle through a
   two-entry output buffer (``out``) to the rasterizer.

The APB register block (``regs``) runs on ``pclk``. It writes the plane tables through their
second port and exchanges control and status with the core through the crossings described in
`Clocks, resets and crossings`_.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps. Enters at the southwest corner.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``geo_valid``
     - in
     - 1
     - ``clk``
     - Primitive offered.
   * - ``geo_ready``
     - out
     - 1
     - ``clk``
     - Primitive accepted when high together with ``geo_valid``. Driven from a flop.
   * - ``geo_data``
     - in
     - 416
     - ``clk``
     - Primitive, layout in `Primitive input`_. Captured in flops.
   * - ``rast_valid``
     - out
     - 1
     - ``clk``
     - Beat offered. Driven from a flop.
   * - ``rast_ready``
     - in
     - 1
     - ``clk``
     - Beat taken when high together with ``rast_valid``. Captured in a flop.
   * - ``rast_data``
     - out
     - 272
     - ``clk``
     - Beat, layout in `Output beats`_. Driven from flops.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - APB3 byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - APB3 write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - APB3 read data.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 1 in every access phase (no wait states), 0 while the APB reset is active.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 1 on a refused plane-table write, see `Refused writes`_.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also the SE input of every clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - Takes the synchronised resets straight from the pins.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Unused until the chains are stitched.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low until the chains are stitched.

Primitive input
---------------

A primitive is accepted in the cycle where ``geo_valid`` and ``geo_ready`` are both high. The
coordinates are FP32 clip-space values.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``geo_data`` bits
     - Field
   * - [127:0]
     - Vertex 0: x [31:0], y [63:32], z [95:64], w [127:96]
   * - [255:128]
     - Vertex 1, same layout
   * - [383:256]
     - Vertex 2, same layout
   * - [399:384]
     - Primitive ID
   * - [407:400]
     - Viewport mask, bit v selects viewport v
   * - [408]
     - End of batch (EOB)
   * - [409]
     - Cull back-facing
   * - [410]
     - Cull front-facing
   * - [415:411]
     - Reserved. Ignored and not carried.

``geo_ready`` is low while the core is in reset, while the core does not see enable = 1 and
tables_valid = 1 (see `Plane-table commit`_), while the input FIFO is full, while a flush
request waits for its token to be inserted, and in the cycle after one in which an entry is left
in the FIFO's hold flop. That happens when the output can't take the entry and the macros' one
port is busy in that cycle, with a read or with the write of an earlier entry, or when the
output has been blocked for only one cycle while the macros are empty. With room in the FIFO,
``geo_ready`` can therefore be low for several cycles in a row. While the replicator takes one
primitive every n cycles, the FIFO takes n - 2 primitives in n cycles (2 in 3 for n = 3, one
pair per primitive), so it still fills.

Output beats
------------

A beat is sent in the cycle where ``rast_valid`` and ``rast_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``rast_data`` bits
     - Field
   * - [255:0]
     - Record (ordinary record, one half of an extended record, or 0 in an empty beat)
   * - [263:256]
     - Bin number, by * 16 + bx
   * - [266:264]
     - Viewport
   * - [267]
     - First in bin. Set on the first beat of each bin.
   * - [268]
     - Last in bin. Set on the last beat of each bin.
   * - [269]
     - End of batch. Set on the last beat of each batch.
   * - [270]
     - Continued. Set on the first beat of an extended record.
   * - [271]
     - Empty batch. Set on the single beat of a batch without entries.

An empty beat has viewport 0, bin 0, record 0 and the flags end of batch and empty batch.

Ordinary record
---------------

A pair that lies in front of the eye and inside the guard band gets one 256-bit record with its
screen positions.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Record bits
     - Field
   * - [23:0], [47:24]
     - X0, Y0: vertex 0 screen position, signed 16.8 fixed point
   * - [71:48], [95:72]
     - X1, Y1
   * - [119:96], [143:120]
     - X2, Y2
   * - [175:144]
     - Z0: FP32 z / w' of vertex 0
   * - [207:176]
     - Z1
   * - [239:208]
     - Z2
   * - [255:240]
     - Primitive ID

Extended record
---------------

A pair that crosses the near plane or leaves the guard band has no valid projection. It gets two
consecutive record IDs n and n + 1 and goes out as two beats, the first flagged continued. The
record carries homogeneous screen coordinates Xh = sx * x + ox * w' and Yh = sy * y + oy * w',
so the rasterizer needs no viewport transform and a later table commit cannot change the
record's meaning.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat
     - Record bits
     - Field
   * - 1 (ID n)
     - [127:0]
     - Vertex 0: Xh [31:0], Yh [63:32], z [95:64], w' [127:96]
   * - 1 (ID n)
     - [255:128]
     - Vertex 1, same layout
   * - 2 (ID n + 1)
     - [127:0]
     - Vertex 2, same layout
   * - 2 (ID n + 1)
     - [143:128]
     - Primitive ID
   * - 2 (ID n + 1)
     - [146:144]
     - Primitive flags ``geo_data[410:408]`` as received, EOB included on every pair
   * - 2 (ID n + 1)
     - [255:147]
     - Zero

The z field is the vertex's clip-space z exactly as received. The w' field is the lens w' of
step 1 in `Per vertex`_, and Xh and Yh are the results of step 5. The reserved primitive flags
[415:411] are not carried, so record bits [151:147] are zero.

Floating-point arithmetic
=========================

Every FP32 operation of the lanes is defined here bit for bit. The model in ``model/fp32.py``
implements exactly these rules, and you can compare a single result with
``python3 model/fp32.py OP HEXA [HEXB]`` (for example ``python3 model/fp32.py fmul 3fc00000
40000000`` prints ``40400000``). Comparisons print 0 or 1 and ``f2fix`` prints the 24-bit two's
complement value.

Common rules
------------

These rules apply to every operation.

* An input denormal is read as zero of the same sign.
* Any NaN input gives the canonical NaN 0x7FC00000.
* A result is rounded to nearest, ties to even, to 24 significant bits with an unbounded
  exponent. A rounded biased exponent above 254 gives infinity of the result's sign
  (0x7F800000 | sign). A rounded biased exponent below 1 gives zero of the result's sign. The
  flush to zero is decided after rounding, so a product that rounds up to 2^-126 stays normal.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Definition
   * - ``fmul(a, b)``
     - Exact product, rounded by the common rules. inf * 0 is NaN. inf * (finite nonzero) is
       infinity. zero * finite is zero. The sign is the XOR of the operand signs.
   * - ``fadd(a, b)``
     - Exact sum, rounded by the common rules. inf + (-inf) is NaN and inf + x is inf. An exact
       zero sum of nonzero operands is +0. (+0) + (+0) = +0, (-0) + (-0) = -0 and (+0) + (-0) =
       +0. x + 0 = x.
   * - ``fneg(a)``
     - Flips the sign bit, also of a NaN. The next operation canonicalises the NaN.
   * - ``fabs(a)``
     - Clears the sign bit.
   * - ``flt``, ``fgt``, ``fge``
     - IEEE ordered comparisons after the denormal-to-zero rule. -0 equals +0. Any NaN operand
       gives false.
   * - ``frcp(a)``
     - Reciprocal from a table and one Newton step, truncated. Defined below.
   * - ``f2fix(a)``
     - a * 256 rounded to nearest, ties to even, saturated to [-2^23, 2^23 - 1]. NaN gives 0,
       +inf gives 2^23 - 1, -inf gives -2^23, zero and denormal give 0.

Reciprocal
----------

``frcp`` is not IEEE-rounded. For a NaN input it returns NaN. A zero or denormal input gives
infinity of the same sign, and an infinite input gives zero of the same sign. For a normal input
with sign s, biased exponent e (1 to 254), fraction f (23 bits) and M = 2^23 + f, the result is
built as follows.

#. If f = 0, the result has biased exponent 254 - e and fraction 0. A result exponent below 1
   gives zero of sign s.
#. Otherwise take the table index i = f[22:15] (8 bits) and the 16-bit seed
   T = floor((2^26 + (513 + 2i)) / (2 * (513 + 2i))), which is 2^25 / (513 + 2i) rounded half up.
   T runs from 65408 (i = 0) to 32800 (i = 255).
#. P = M * T (40 bits), E = 2^40 - P, E1 = floor(E / 2^14), R = T * E1 (42 bits).
#. If R[40] = 1, the fraction is R[39:17] and the biased exponent is 253 - e. Otherwise the
   fraction is R[38:16] and the biased exponent is 252 - e. R[41] is never set and R[39] is set
   whenever R[40] is clear.
#. The fraction is truncated, not rounded. A biased exponent below 1 gives zero of sign s.

As a worked example, frcp(3.0) = frcp(0x40400000) has i = 128, T = 43634, P = 549042782208,
E1 = 33597952, R = 0x155552FB400 with R[40] = 1, so the result is 0x3EAAAA97 (0.33333275). Over
all 2^23 - 1 nonzero fractions the result is never above the exact reciprocal and its relative
error is at most 3.85e-6 (exhaustive sweep of the model).

Lane algorithm
==============

Each pair has three vertices (x, y, z, w), a viewport v, the plane-table buffer it was tagged
with, and the primitive's flags. The lane reads the viewport's entry from its plane table and the
global guard-band factors gx and gy from the registers GUARD_X and GUARD_Y.

.. list-table:: Plane-table word at address {b, v[2:0], k[1:0]}
   :header-rows: 1
   :widths: 20 40 40

   * - Word k
     - Bits [31:0]
     - Bits [63:32]
   * - 0
     - A (lens tilt in x)
     - B (lens tilt in y)
   * - 1
     - sx (viewport scale in x, px)
     - sy (viewport scale in y, px)
   * - 2
     - ox (viewport offset in x, px)
     - oy (viewport offset in y, px)
   * - 3
     - Reserved
     - Reserved

Per vertex
----------

The lane computes these values in exactly this order of operations.

#. w' = fadd(fadd(w, fmul(A, x)), fmul(B, y)).
#. Outcodes. L = flt(x, fneg(w')), R = fgt(x, w'), D = flt(y, fneg(w')), U = fgt(y, w'),
   N = NOT(fge(z, +0) AND fgt(w', +0)), F = fgt(z, w'). A NaN anywhere makes the comparisons
   false, so N is set and the other codes are clear.
#. Guard band. G = fgt(fabs(x), fmul(gx, w')) OR fgt(fabs(y), fmul(gy, w')).
#. Projection. r = frcp(w'), X = f2fix(fadd(fmul(fmul(x, sx), r), ox)),
   Y = f2fix(fadd(fmul(fmul(y, sy), r), oy)), Zs = fmul(z, r). The scale is applied before the
   multiply by 1/w'.
#. Homogeneous screen coordinates. Xh = fadd(fmul(x, sx), fmul(ox, w')),
   Yh = fadd(fmul(y, sy), fmul(oy, w')).

Per pair
--------

The lane decides each pair in this order.

#. Trivial reject. If all three vertices have the same one of L, R, D, U, N or F set, the pair
   becomes a null token.
#. Extended pair. If any vertex has N or G set, the pair is extended. It is never culled for
   facing or area (see `Facing of extended pairs`_). Its box is the whole viewport (bx and by 0
   to 15), its reserve is 256, it takes two record IDs, and it hits all 256 bins.
#. Area. For an ordinary pair, area2 = (X1 - X0) * (Y2 - Y0) - (X2 - X0) * (Y1 - Y0), an exact
   51-bit signed integer. area2 = 0 gives a null token.
#. Facing. The pair is front-facing when area2 > 0. Flag 409 set with area2 < 0 gives a null
   token, and flag 410 set with area2 > 0 gives a null token.
#. Pixel box. xmin, xmax, ymin and ymax are taken over X and Y. If xmax < 0, xmin >= 2^18,
   ymax < 0 or ymin >= 2^18, the pair is outside the viewport and becomes a null token.
#. Bin box. bx0 = clamp(xmin >>> 14, 0, 15) and bx1 = clamp(xmax >>> 14, 0, 15), with an
   arithmetic shift, and by0 and by1 likewise from y. The pair's reserve is
   (bx1 - bx0 + 1) * (by1 - by0 + 1).
#. Edges. Let s = +1 if area2 > 0, else -1. For edge k from Vi to Vj, with (i, j) = (0, 1),
   (1, 2), (2, 0), a_k = s * (Yi - Yj), b_k = s * (Xj - Xi) and c_k = -(a_k * Xi + b_k * Yi).
   E_k(x, y) = a_k * x + b_k * y + c_k with x and y in 1/256 px, and the inside is E_k >= 0.

A null token keeps its slot in the lane rotation and in the issue order, and carries the pair's
end-of-batch flag.

Facing of extended pairs
------------------------

The lane does not compute the facing of an extended pair. Such a pair is kept whatever its
facing and whatever the cull flags, and the rasterizer culls it. The sign of det[x y w'] would
be wrong under a mirrored viewport (sy < 0), so culling on it could drop a visible pair.

Bin hit test
------------

Bin (bx, by) is hit when it lies inside the bin box and, for every edge k, the largest E_k over
the four corners of the closed square [bx * 2^14, (bx + 1) * 2^14] x [by * 2^14, (by + 1) * 2^14]
is at least 0. The corner x is (bx + 1) * 2^14 where a_k > 0, else bx * 2^14, and the corner y
is chosen likewise from b_k.

The test finds every bin whose inside the triangle meets and no bin that the triangle misses.
A bin that the triangle touches only on its right or top edge may be left out, and no pixel
centre lies there. The same test applied to a block of bins clipped to the box passes exactly
when one of the block's bins inside the box passes, so a descent over 8 x 8, 4 x 4 and 2 x 2
blocks clipped to the box never backtracks. The walker tests the four 8 x 8 blocks in the
cycle that admission takes the pair and the 4 x 4 blocks in the next cycle. In the second cycle
after admission it tests the 2 x 2 blocks and, beside them, all 16 bins of the 4 x 4 block, so
it queues the hits of the first hit group in that cycle. It then walks the rest of the box in
2 x 2 groups, one group per cycle, in the same order as before. A pair whose box is one bin,
or that passes no 8 x 8 block, is decided in the admission cycle. The order of the hits within
one pair is free, because each bin receives at most one entry per pair. Every walk ends with an
end-of-pair marker, with or without hits.

Batches
=======

A batch is the set of pairs admitted between two closes. Its lists are released only after it
closes, so the rasterizer sees each batch complete and in bin order.

Replication and null tokens
---------------------------

The replicator issues one pair per set mask bit, lowest viewport first, and puts the primitive's
end-of-batch flag on the last pair only. A primitive with mask 0 issues one null token that
carries the flags. Null tokens from the replicator and from the lanes (reject, zero area,
facing, outside the viewport) go through admission in their slots. They take no record ID and no
chunk, and a null token that carries end of batch closes the batch. So a batch can end on a
culled or rejected primitive, and no pair can overtake another in a bin.

Admission
---------

Admission takes lane results in the issue rotation, one per cycle. For each pair that is not a
null token, let need be 1 (ordinary) or 2 (extended) and reserve the pair's box size. The pair
is admitted when both of these hold:

* ids_used + need <= 512, where ids_used counts the record IDs given out in this batch.
* next_free[v] + outstanding[v] + reserve <= 512, where next_free[v] is viewport v's chunk
  allocator and outstanding[v] is the sum of the reserves of admitted pairs of v whose
  end-of-pair marker has not yet passed ``blw[v]``.

An admitted pair gets the IDs ids_used (and ids_used + 1 if extended). Its record is written to
the record store and its reserve is added to outstanding[v]. When its end-of-pair marker passes
``blw[v]``, the reserve is removed from outstanding[v] and the chunks that its appends allocated
stay in next_free[v].

A pair that is not admissible waits until every older pair has finished. With every older pair
finished, the batch closes in front of the pair when ids_used + need > 512 or
chunks_used[v] + reserve > 512, where chunks_used[v] is the number of chunks the batch has
allocated in viewport v. The pair is then admitted into the new batch, which it always fits,
because a pair needs at most 2 IDs and 256 chunks. Nothing younger is admitted in between. The
result does not depend on timing, so the model applies this rule with every older pair finished.

Close causes
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cause
     - When the batch closes
   * - End of batch
     - After a pair or null token that carries the end-of-batch flag is admitted.
   * - Record store full
     - In front of a pair with ids_used + need > 512.
   * - Pool short
     - In front of a pair of viewport v with chunks_used[v] + reserve > 512 while no older pair
       of v is in flight.
   * - Flush
     - After the flush token, which behaves like a mask-0 primitive with end of batch.

Bin-list writer
---------------

Each viewport writer appends one entry e = {extended, first ID} per cycle. The entry is 10 bits:
the extended flag in bit 9 and the first record ID in bits [8:0]. For an append to bin b, the
writer does the following.

* Bin not yet touched in this batch. head = tail = next_free (one allocation), npending = 1,
  pending[0] = e, touched[b] = 1.
* Bin touched and npending < 4. pending[npending] = e and npending is incremented.
* Bin touched and npending = 4. The writer writes the chunk with ids = (pending[0..3], e) and
  next = next_free at address tail, then sets tail = next_free (one allocation) and npending = 0.

A bin with n entries therefore uses 1 + floor(n / 5) chunks. Back-to-back appends to one bin
bypass the word in flight, so the writer sustains one append per cycle to a single bin.

.. list-table:: Head/tail word (``ht_word_t``), one per bin
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [8:0]
     - head chunk
   * - [17:9]
     - tail chunk
   * - [20:18]
     - npending
   * - [60:21]
     - pending[0..3], pending[k] in bits [30 + 10k : 21 + 10k]
   * - [63:61]
     - Unused

.. list-table:: Chunk (``chunk_t``)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [49:0]
     - ids[0..4], ids[k] in bits [9 + 10k : 10k]
   * - [58:50]
     - next chunk
   * - [63:59]
     - Unused

Even bins go to head/tail table 0 and odd bins to table 1, at address bin[7:1]. Chunk c goes to
pool c[8] at address c[7:0]. Record ID n goes to bank n[8] at address n[7:0], with record bits
[127:0] and [255:128] in the bank's two halves.

Release
-------

After the batch closes and every admitted pair's end-of-pair marker has passed its writer, the
release unit sends the lists in this order.

#. Viewports 0 to 7.
#. Within a viewport, the touched bins in increasing bin number.
#. Within a bin, the entries in append order, which is the full chunks from the head followed by
   the pending entries.

An ordinary entry gives one beat. An extended entry gives two beats, IDs n and n + 1, with the
first flagged continued. First in bin marks the first beat of a bin, last in bin the last beat
of a bin, and end of batch the last beat of the batch. A batch without entries (for example one
closed by end of batch on a culled primitive, or one whose pairs all had no hit) gives the single
empty beat. Then the touched maps clear, the allocators reset and admission resumes.

Flush
-----

Writing 1 to CTRL[1] requests a flush. The request crosses to the core, where the input FIFO
inserts a flush token (a null primitive with mask 0, flags EOB and ID 0) behind every primitive
accepted before the request arrived. ``geo_ready`` is low in the cycle of the insertion. Each
request gives its own token. Requests that arrive while the FIFO is full wait in a 32-bit count
and give their tokens in order as the FIFO takes entries again, so a second request on a full
FIFO closes an empty batch. The count overflows only after 2^32 - 1 waiting requests, which
take at least 86 s of back-to-back CTRL writes with the FIFO full throughout. The token
closes the batch like an end-of-batch flag, so no queued primitive is stranded, and a flush on an
already empty batch gives one empty beat. The token is not counted in PRIMS. A flush with
enable = 0 is still carried out. If you need to know exactly which primitives the flush
follows, leave at least 32 ``clk`` cycles between the last accepted primitive and the flush
write.

Registers
=========

The APB block is an APB3 slave on ``pclk`` with 32-bit word-aligned registers. Addresses that
are not listed read 0 and ignore writes without an error. Writes to read-only registers are
ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable. Writing 1 to [1] requests a flush and writing 1 to [2] requests a commit.
       Bits [31:1] read 0.
   * - 0x004
     - STATUS
     - RO
     - 0
     - See `STATUS fields`_.
   * - 0x008
     - GUARD_X
     - RW
     - 0x40800000
     - FP32 guard-band factor gx (4.0).
   * - 0x00C
     - GUARD_Y
     - RW
     - 0x40800000
     - FP32 guard-band factor gy (4.0).
   * - 0x010
     - PROBE_ID
     - RW
     - 0
     - [15:0] primitive ID to time. A write arms the probe and clears PROBE_CYCLES. Bits
       [31:16] read 0.
   * - 0x014
     - PROBE_CYCLES
     - RO
     - 0
     - [15:0] cycles from acceptance to the first append of the probed primitive, saturating
       at 0xFFFF, [31] valid. Bits [30:16] read 0.
   * - 0x020
     - PRIMS
     - RO
     - 0
     - Primitives accepted at the ``geo_*`` handshake.
   * - 0x024
     - PAIRS
     - RO
     - 0
     - Pairs admitted (ordinary and extended, not null tokens).
   * - 0x028
     - BEATS
     - RO
     - 0
     - Beats sent on ``rast_*``.
   * - 0x02C
     - BATCHES
     - RO
     - 0
     - Batches whose last beat has entered the output buffer, empty batches included. With
       ``rast_ready`` at 0, BATCHES can therefore run up to two batches ahead of the
       end-of-batch beats taken.
   * - 0x800 to 0x9FC
     - PLANE
     - WO
     - none
     - Plane-table window into the shadow buffer. Reads give 0.

GUARD_X, GUARD_Y, enable and PROBE_ID reach the core through the configuration crossing. Change
GUARD_X, GUARD_Y and PROBE_ID only while the block is idle. Enable can change at any time. After
the core sees enable = 0 it takes at most one more primitive, and it bins and releases every
primitive that it has taken. STATUS, PROBE_CYCLES and the counters are snapshots that the status
crossing refreshes. Every copy shows the core as it stood between 7 and 2 ``pclk`` cycles before
the read's setup cycle. The counters are 32
bits wide, wrap, and are cleared by the core reset only.

STATUS fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - [0]
     - Active buffer index, as seen through the status crossing.
   * - [1]
     - tables_valid. Set by a completed commit, cleared by the core reset.
   * - [2]
     - Commit pending. 1 from the commit write until the core's acknowledge returns, and
       while the last snapshot shows the core still waiting to swap or draining the old buffer
       (the core keeps both across an APB reset alone).
   * - [3]
     - Index known to APB. Reads the flag as it was before this read (see below).
   * - [4]
     - Core enabled, as seen through the status crossing.
   * - [5]
     - Busy. 1 while a primitive, token, pair, hit or beat is anywhere from the input FIFO to
       the output buffer, the output buffer included, or a release is in progress, and for 32
       ``clk`` cycles after.
   * - [31:6]
     - Read 0.

After either reset the index is unknown to APB. A STATUS read made after the status crossing
has refreshed its snapshot makes it known, and that read returns [3] = 0. Later reads return
[3] = 1. To start, wait at least 256 ``clk`` cycles after both resets end, read STATUS once, and
then write the plane tables.

Plane-table window
------------------

A write to the PLANE window goes to the shadow buffer (the buffer that is not active) of every
lane's table at the same time. The address selects the table word and half:

* Address bits [7:5] are the viewport.
* Address bits [4:3] are the word k.
* Address bit [2] is the half, 0 for bits [31:0] and 1 for bits [63:32].

Address bit [8] is not decoded, so 0x900 to 0x9FC alias 0x800 to 0x8FC. The macro write mask
limits the write to the selected half. The tables are not reset, so you must write every word 0
to 2 of every viewport that primitives will use before the first commit, and again after each
core reset.

Refused writes
--------------

A PLANE write completes with ``apb_pslverr`` = 1 and leaves the table unchanged in either of two
cases:

* A commit is pending (STATUS[2] = 1). After an APB reset alone this includes a commit that
  the core took before the reset and has not finished: the first snapshot after the reset
  shows it, so no write can reach the buffer that a lane is about to read or still reads.
* The index is unknown to APB (after either reset, until the STATUS read described above).

The write that directly follows the commit write, with no idle ``pclk`` cycle between the two
transfers, is always refused, because the acknowledge needs at least two ``pclk`` synchroniser
stages to return. Other registers never give an error.

Plane-table commit
------------------

You change the tables with this sequence.

#. Write the new words into the shadow buffer through the PLANE window.
#. Write CTRL with [2] = 1 (keep [0] = 1 to stay enabled).
#. The core swaps the active index at the next primitive boundary, when the replicator is
   between primitives, so every pair of one primitive reads the same buffer.
#. The core waits until no pair tagged with the old buffer still has table reads to do, sets
   tables_valid and acknowledges. STATUS[2] returns to 0.

A commit request while one is pending is ignored. ``geo_ready`` stays low until the core sees
enable = 1 and tables_valid = 1, so after reset the block accepts nothing until you have written
and committed the tables and set enable. Ordinary records hold screen positions and extended
records hold Xh and Yh, so a commit in the middle of a batch does not change records already
admitted.

Latency probe
-------------

A write to PROBE_ID arms the probe and clears PROBE_CYCLES. The first primitive accepted after
that whose ID matches is timed, and that match disarms the probe. Either reset disarms it too,
so after a reset no primitive is timed until PROBE_ID is written, whatever value PROBE_ID
holds. PROBE_CYCLES[15:0] then holds the number of ``clk`` cycles from
its ``geo_*`` handshake to the first append of any of its pairs by a writer, and [31] is set.
The count saturates at 0xFFFF: a first append 65,535 cycles or more after the handshake reads
0x8000FFFF. Later primitives with the same ID are not timed until PROBE_ID is written again,
and they do not end the count of the timed primitive. A timed primitive without any hit leaves
[31] clear.

Clocks, resets and crossings
============================

Clocks
------

``clk`` drives every core flop, clock gate and SRAM clock gate. ``pclk`` drives the APB block
and the gates of the plane tables' write ports. There are no generated clocks. The registers'
clock gates use the wrapper ``afbin_icg`` (``ICGx1_ASAP7_75t_R`` with SE = ``scan_en``). Each
gate's enable is the functional enable ORed with its domain's synchronised reset, so a
synchronous reset reaches the registers behind a closed gate.

From release 1.1 every SRAM clock pin has a gate of its own, which runs the macro's clock only
in the cycles in which the macro takes an access. The gate stands inside the RAM wrapper, so the
macro instance paths (for example ``g_vp[3].u_blw.u_even_table.u_macro``) are those of
release 1.0. It is the wrapper ``afbin_icg_ram``, whose one cell ``u_cell`` is an
``ICGx8DC_ASAP7_75t_SL`` with SE = ``scan_en``, and its size is held against repair. A macro
clock pin is a load of 25 fF. Into 26 fF an ``ICGx1`` takes 188 ps and gives 371 ps of slew at
SS, while the x8 gate takes about 29, 21 and 16 ps and gives 37, 25 and 19 ps of slew at SS, TT
and FF. Each enable is the access that the macro takes at that edge (the wrapper's chip select,
read enable or write enable), ORed with the synchronised reset of the gate's clock domain
(``rst`` on ``clk``, ``prst`` on ``pclk``) like the other gates' enables.

.. list-table:: SRAM clock gates at ``NUM_LANES`` = 1
   :header-rows: 1
   :widths: 22 24 10 10 34

   * - Wrapper
     - Gate instance
     - Clock
     - Gates
     - Enable
   * - ``afbin_ram_fifo``
     - ``u_clock_gate``
     - ``clk``
     - 2
     - ``ce`` OR ``rst``
   * - ``afbin_ram_headtail``
     - ``u_read_gate``, ``u_write_gate``
     - ``clk``
     - 16 x 2
     - ``read_enable`` OR ``rst``, ``write_enable`` OR ``rst``
   * - ``afbin_ram_pool``
     - ``u_clock_gate``
     - ``clk``
     - 16
     - ``enable`` OR ``rst``
   * - ``afbin_ram_record``
     - ``u_clock_gate``
     - ``clk``
     - 4
     - ``enable`` OR ``rst``
   * - ``afbin_ram_table``
     - ``u_read_gate``
     - ``clk``
     - 1
     - ``read_enable`` OR ``rst``
   * - ``afbin_ram_table``
     - ``u_write_gate``
     - ``pclk``
     - 1
     - ``write_enable`` OR ``prst``

That gives 56 gates, 55 on ``clk`` and 1 on ``pclk``. Scan shift holds ``scan_en`` at 1, so
every gate is open while the chains shift. A macro keeps its read data through an edge without
an access, and the bench's macro models do the same, so read data that is used over several
cycles (the FIFO output and the reads of the release unit) does not change while the macro's clock is
stopped. The ports, the registers and the cycle behaviour at the ports are those of release
1.0.

From the layout of release 1.2 all 56 gates are the instantiated ``ICGx8DC_ASAP7_75t_SL``. In
that of release 1.1 the plane table's write gate on ``pclk`` was resized to
``ICGx2_ASAP7_75t_SL`` with a ``BUFx16f_ASAP7_75t_SL`` behind it by the clock-tree builder (floor
plan and clock plan, section Clocking); its function was unchanged.

From release 1.2 the layout also holds 132 clusters of spare cells (run r18_release), which
the RTL does not name: their inputs are tied, their outputs open, and they take part in no
function, clock tree or scan chain until a metal-only change connects them (floor plan and
clock plan, section Spare cells).

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal group
     - Direction
     - Method
   * - enable, GUARD_X, GUARD_Y, PROBE_ID
     - APB to core
     - Quasi-static bus behind a request/acknowledge handshake with two-flop synchronisers.
   * - Flush, commit requests
     - APB to core
     - Toggles through two-flop synchronisers.
   * - Commit acknowledge
     - Core to APB
     - Toggle through a two-flop synchroniser.
   * - STATUS, PROBE_CYCLES, counters
     - Core to APB
     - Snapshot handshake, refreshed continuously.
   * - Plane-table writes
     - APB to macro
     - The macro's own ``pclk`` write port, guarded by the commit protocol.

Every crossing flop (toggles, handshake flops and their synchronisers on both sides) is reset by
either reset. ``rst_n`` is synchronised into ``pclk`` and ``presetn`` into ``clk`` for this
purpose, so a reset of one domain alone makes no false commit or flush.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronised by two flops in each
clock domain and then distributed through a pipeline of at most three stages. All flops have
synchronous resets. In ``test_mode`` each reset reaches the ports two edges sooner than outside
it: ``geo_ready`` and ``rast_valid`` are 0 from the second ``clk`` edge after ``rst_n`` falls
(the third if it falls too close to the first), and ``apb_pready`` follows ``presetn`` at once.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - Input FIFO, lanes, walkers, open batch, touched maps, allocators, output buffer,
       counters, probe result and arming, active index (0), tables_valid (0), all crossing
       flops. ``geo_ready`` and ``rast_valid`` are 0 during the reset.
     - APB registers (enable, GUARD_X, GUARD_Y, PROBE_ID), which the configuration crossing
       sends again after the reset. Plane-table contents, which are no longer used.
   * - ``presetn`` alone
     - APB registers to their reset values (so enable = 0 and ``geo_ready`` goes low), probe
       arming and result, commit pending, index known, all crossing flops. ``apb_pready`` is 0
       during the reset.
     - Core state, the open batch, the active index, tables_valid and the counters. Accepted
       primitives are still binned and released. A commit that the core has issued still
       swaps and drains, and STATUS[2] shows it (see `Refused writes`_).
   * - Both
     - Everything above.
     -

After a core reset alone, software must read STATUS, write the complete tables, and commit
again. The open batch is lost without any beat. After an APB reset alone, software must read
STATUS, write GUARD_X and GUARD_Y if they differ from 4.0, and set enable. No port accepts a
transfer while the logic behind it is in reset.

Minimum reset length
--------------------

Each reset must be held low for at least 16 ``pclk`` cycles (160 ns, 176 ``clk`` cycles), alone
or together with the other. The length covers the slowest chain, which is a reset seen in the
``pclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``pclk`` cycles
   * - Asynchronous assertion meets the next edge
     - 1
   * - Two-flop synchroniser
     - 2
   * - Distribution pipeline
     - 3
   * - A toggle already inside the far side's synchroniser settles while both sides hold reset
     - 2
   * - Total needed
     - 8
   * - Margin (factor 2) for the bench and for the reset from a random start state
     - 8
   * - Minimum length
     - 16

In the ``clk`` domain the same chain takes 8 ``clk`` cycles (7.3 ns), well inside the minimum.

Throughput and latency
======================

Throughput
----------

Each lane takes one pair every 3 cycles, so the block takes ``NUM_LANES`` pairs per 3 cycles. At
``NUM_LANES`` = 1 that is one primitive per 6 cycles for primitives that cover one quadrant per
eye (mask with one viewport of each eye, such as 0x11). Throughput scales with the lanes. The
FIFO (reads first, writes in free cycles, bypass when empty), admission (one result a cycle),
the crossbar and the writers (one append per viewport a cycle) are sized not to limit this for
one-bin pairs at 1 to 3 lanes.

The ``workload`` bench run prints ``FIGURE pairs_per_kcycle N``. N is accepted primitives times
viewports per primitive times 1000, divided by the cycles, counted at the ports over the steady
state of one batch's binning phase (input held valid, FIFO full, ``rast_ready`` high), with
one-bin primitives that cover one quadrant per eye. The goal is pairs_per_kcycle / lanes >= 320
(the ideal is 333), so at least 320 at ``NUM_LANES`` = 1. One batch holds at most 512 records,
which is 256 such primitives, so the run sends 600 primitives in three batches of 200 and
measures inside a batch.

Latency
-------

The ``latency`` bench run prints ``FIGURE first_append_cycles N``, the largest PROBE_CYCLES over
isolated primitives. The goal is at most 30 cycles, and the block misses it: the figure is 48
(run b02_latency, commit a1926ac).
The run includes slivers whose first walked group misses, overlaps where no vertex lies in the
viewport, near-plane and guard-band pairs, primitives whose first pair is rejected, and lone
primitives behind 0 to 7 culled pairs (masks 0x80 to 0xFF, with viewports 0 to 6 off the
screen): one-bin primitives, which take 25 to 46 cycles, primitives of 17 bins, which take 27
to 48 cycles, and the corner-bin case of SR-6 behind seven culled pairs, which takes 48. An RTL
assertion checks, whenever no unit is stalled, that the first append comes at most 27 cycles
after the later of the acceptance and the cycle before the lane took the primitive's latest
pair; it sets no total.

.. list-table:: Latency budget, acceptance to the first append of the first issued pair
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Budget (cycles)
     - RTL (cycles)
   * - Input flops and FIFO bypass
     - 2
     - 2
   * - Replicator and table read address
     - 1
     - 0
   * - Table read
     - 1
     - 1
   * - Vertex pipeline: w'
     - 6
     - 6
   * - Vertex pipeline: reciprocal
     - 4
     - 4
   * - Vertex pipeline: projection and fixed point
     - 3
     - 5
   * - Third vertex
     - 2
     - 2
   * - Edges, cull and box
     - 3
     - 2
   * - First-hit search (admission overlaps it)
     - 3
     - 3
   * - Crossbar
     - 0
     - 0
   * - Writer read and write
     - 2
     - 2
   * - Total
     - 27
     - 27

The RTL column counts the cycles of a pair that never waits. The replicator passes the pair from
the FIFO's output register into the lane, which addresses the plane table in the same cycle.
Vertex 0 meets A and B at the table's output, so the first w' multiply overlaps the table read.
Projection and fixed point take 5 cycles (multiply 2, offset add 2, conversion 1). One
edge-product unit gives c'(0,1) and then A', and two more give c'(1,2) and c'(0,2), all by the
cycle after the third vertex arrives. The area, the verdict, the box and both orientations of
the edges are formed in that cycle, and the facing only chooses between them. The lane offers
its result 20 cycles after it accepts the pair. The walker queues the first hit group 2 cycles
after admission, and the hit leaves the queue in the third. The crossbar passes the hit to the
writer without a register. A one-bin pair queues its hit in the admission cycle, so its first
append comes 2 cycles earlier (25 cycles).

A lane takes 3 cycles per pair, so each pair of the same primitive ahead on the same lane adds
3 cycles, whether it is rejected, culled or hits nothing. A lone primitive whose first hit comes
behind k such pairs reaches its first append after 25 + 3k cycles for a one-bin pair and 27 + 3k
for a larger one. The goal of 30 cycles holds for k = 0 and k = 1 and is missed from k = 2: 48
cycles at k = 7 for a pair of more than one bin (mask 0xFF with only viewport 7 on the screen),
46 for a one-bin pair. A unit that needs more cycles takes them from another unit's line in this
table.

Macros
======

The block uses 39 macros at ``NUM_LANES`` = 1. Each sits behind a wrapper in ``rtl/``
(``afbin_ram_*``). Writes replace the word (they do not OR), a read in the same cycle as a write
to the same address returns the old data, and read data holds until the next read.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 18 30

   * - Macro
     - Count
     - Role
     - Clocks
     - Bus sharing
   * - fakeregfile_64x64
     - 1
     - Plane table, one per lane. 2 buffers x 8 viewports x 4 words.
     - Read ``clk``, write ``pclk``
     - One APB write bus (address, data, mask, enable) drives every lane's table.
   * - fakeregfile_128x64
     - 16
     - Head/tail tables, two per viewport (even and odd bins).
     - Read and write ``clk``
     - The even and odd tables of a viewport share write address and data, with separate
       enables.
   * - fakeram_256x64
     - 16
     - Chunk pools, two per viewport (chunk bit 8).
     - ``clk``
     - The two pools of a viewport share address and write data, with separate enables.
   * - fakeram_256x128
     - 4
     - Record store, two banks (ID bit 8) x two halves (record bits [127:0], [255:128]).
     - ``clk``
     - The two banks share address and write data per half, with separate enables.
   * - fakeram7_64x256
     - 2
     - Input FIFO, ``geo_data`` bits [207:0] and [415:208].
     - ``clk``
     - One address and enable for both, each with its own data.

The count is ``NUM_LANES`` + 16 + 16 + 4 + 2 = 39. The fakeregfile ports are ``rclk``, ``wclk``,
``ren_in``, ``raddr_in``, ``rdata_out``, ``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``
(bit mask). The fakeram ports are ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and
``rd_out``.

Verification
============

Reference model
---------------

The reference model in ``model/`` is written in Python 3.11 with the standard library only.

* ``fp32.py`` holds the operations of `Floating-point arithmetic`_ and the command line tool.
* ``lane.py`` holds the lane algorithm, the bin hit test and the block descent.
* ``afbin_model.py`` holds the block at transaction level. It covers APB writes and reads, the
  double-buffered plane tables and commit, the replicator, admission with the record and chunk
  rules, the writers' chunk accounting, the close causes, release, empty batches and flush
  tokens.
* ``gen_vectors.py`` writes the bench vectors.

Run the unit tests with ``python3 -m unittest discover model/tests``, and write the vectors with
``python3 model/gen_vectors.py``. The model treats every commit as taking effect at once, which
holds because the vectors issue commits only while the block is idle.

Vector format
-------------

The generator writes two text files per bench run NAME into ``tests/cases/``. The first line of
each file is a comment that says the file is generated and by which command.

``NAME.stim`` holds one command per line, with fields separated by one space and numbers in hex
without a prefix.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Meaning
   * - ``# text``
     - Comment. A comment ``# expect N beats`` before ``Q`` gives the beat count so far in
       decimal.
   * - ``W aaa dddddddd``
     - APB write that must complete with ``apb_pslverr`` = 0.
   * - ``E aaa dddddddd``
     - APB write that must complete with ``apb_pslverr`` = 1.
   * - ``R aaa dddddddd mmmmmmmm``
     - APB read. (``apb_prdata`` & m) must equal (d & m).
   * - ``G`` and 104 hex digits
     - Offer one primitive (416 bits in the ``geo_data`` layout) on ``geo_valid`` until it is
       accepted.
   * - ``D nnnn``
     - Let nnnn ``clk`` cycles pass with ``geo_valid`` low.
   * - ``P nnnn``
     - The last PROBE_CYCLES read must hold a valid count ([31] = 1) of at most nnnn
       ``clk`` cycles.
   * - ``Q``
     - Wait, with ``geo_valid`` low, until every expected beat so far has been received and the
       block has been idle for 64 cycles.
   * - ``C n``
     - Wait until the block is idle and STATUS[2] reads 0 (poll over APB), then check that
       STATUS[0] equals n, the active index after the commit.
   * - ``X``
     - End of run.

APB commands run one after another, and each transfer starts in the ``pclk`` cycle after the
previous one ends, so an ``E`` directly after a commit write is deterministic. ``NAME.exp``
holds one expected ``rast_data`` beat per line, 68 hex digits, in order, after the comment line.
The bench applies ``rast_ready`` back-pressure from its own plusargs. Runs that need resets or
timing checks add directed code in the bench. Their directed steps may play further vector files of their own
(``flush_eob``, ``flush_commit``, ``snapshot``, ``after_core_reset``), and may play one file
more than once in a run: ``after_core_reset`` follows each core reset of its step.

Bench runs
----------

Every vector run starts by reading STATUS twice, writing all eight viewports of the table, and
committing, and ends with reads of the four counters and STATUS. Prims, Beats and Batches count
the vectors as ``python3 model/gen_vectors.py`` prints them. Cycles is the run's
``FIGURE cycles`` line, measured by the bench in poppy on the RTL of commit 41b0096 at
``NUM_LANES`` = 1 with the plusargs of ``tests/bench/runs.txt``; the cycles of ``commit``,
``flush`` and ``resets`` come from the bench of commit 941265a, with the interface-rule
steps (``make bench``, run b01_bench), and those of ``latency`` from its vectors of commit
a1926ac on the RTL of release 1.3 (``make bench``, the same count in Verilator). The runs
``commit``, ``flush`` and ``resets`` add directed steps, and their cycles include them.

.. list-table::
   :header-rows: 1
   :widths: 17 49 8 8 8 10

   * - Run
     - Content
     - Prims
     - Beats
     - Batches
     - Cycles
   * - ``workload``
     - 600 one-bin primitives, mask 0x11, input held valid, three batches of 200.
     - 600
     - 1200
     - 3
     - 7,325
   * - ``latency``
     - 37 isolated primitives, each probed and each closing its own batch: 6 slivers, 4
       vertex-less overlaps, 3 near-plane or guard-band pairs, 3 with a rejected first pair,
       3 one-bin pairs, one whose whole-viewport box hits only bin (15, 15) behind a
       rejected pair, held to 30 cycles by the command ``P``, and 17 behind 0 to 7 culled
       pairs (masks 0x80 to 0xFF): 8 one-bin primitives, 8 of 17 bins and the same corner-bin
       case behind seven.
     - 37
     - 2379
     - 37
     - 24,461
   * - ``dr01``
     - Culled, rejected, mask-0 and zero-hit pairs, with end of batch on each, and between
       appends to one bin.
     - 21
     - 15
     - 9
     - 3,011
   * - ``dr02_dr03``
     - The near-plane pair under back-face culling with a mirrored viewport, guard-band and NaN
       pairs between ordinary ones, a guard band of 0 in y, the 512-record limit with an
       extended pair counting two.
     - 138
     - 4211
     - 6
     - 12,942
   * - ``dr08``
     - Large quads to viewports 0 and 1, closing only on a true pool shortfall.
     - 13
     - 4892
     - 3
     - 11,739
   * - ``append_same_bin``
     - 240 back-to-back appends to one bin (49 chunks), then 200 to one bin of two viewports.
     - 440
     - 741
     - 2
     - 5,218
   * - ``record_full``
     - 80 primitives of 7 pairs each, the batch closes inside primitive 74.
     - 80
     - 653
     - 2
     - 4,909
   * - ``pool_short``
     - Exactly 512 chunks fit, chunk 257 plus a 256-bin reserve closes, a close that splits a
       primitive between viewports 4 and 5.
     - 25
     - 1240
     - 3
     - 5,729
   * - ``commit``
     - Vectors: refused writes before the first STATUS read and after each commit, commits
       between and inside batches, a partial table update, unmapped addresses. Directed steps:
       commits during traffic (three rounds), the register map, PROBE_CYCLES polled while
       binning and past 16 bits, the commit handshake, ``presetn`` at 82 points and ``rst_n``
       at 28 points across a commit, a commit behind a held lane (three rounds) and
       ``presetn`` behind a held lane (three rounds of 48 PLANE writes), and 77 reads of
       BEATS, STATUS and PROBE_CYCLES during a release of 2,048 beats (``snapshot``
       vectors). In all 1,004 primitives and 4,632 beats.
     - 40
     - 1695
     - 2
     - 191,805
   * - ``random``
     - Random masks, sizes, depths, flags (reserved bits too), NaN and denormal vertices,
       random gaps, several batches. Special FP32 values, guard-band ties, 16.8 saturation and
       rounding, and a trivial reject by each plane come first.
     - 287
     - 9163
     - 27
     - 23,785
   * - ``flush``
     - Vectors: flush on an empty batch, behind a few and behind queued primitives, after an
       end of batch, back to back, and together with disable. Directed steps: flush during
       traffic (three rounds), ``presetn`` at 37 points across a flush, a flush and an end
       of batch in one cycle (``flush_eob`` vectors, 14 rounds), and a flush and a commit in
       one CTRL write (``flush_commit`` vectors, idle and three rounds during traffic). In
       all 820 primitives and 432 beats.
     - 48
     - 352
     - 9
     - 50,793
   * - ``resets``
     - No vectors. The ``geo_ready`` rule on enable and committed tables, ``rst_n`` alone and
       ``presetn`` alone each when idle, during traffic and during a release, both resets
       during traffic, during a release, after a commit write and after a flush write, and
       both resets in ``test_mode``. Each reset lasts 16 ``pclk`` cycles and is followed by an
       access in the first cycle after it. Then ``rst_n`` at 14 points across a flush write,
       and a primitive offered at each of the first six ``clk`` edges after ``rst_n`` falls
       (``after_core_reset`` vectors after each reset). In all 601 primitives and 657 beats.
     -
     -
     -
     - 58,633

Design review
=============

The findings of the design reviews, their fixes and the tests and runs that cover them are
kept in the Design review document.
