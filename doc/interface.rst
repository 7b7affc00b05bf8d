=========
Interface
=========

Archerfish-BIN (``afbin``) has three interfaces and two clocks. Primitives arrive from the
geometry engine on the ``geo_*`` handshake, and setup records leave for the rasterizer on the
``rast_*`` handshake, both on the 909 ps core clock ``clk``. Software configures the block,
loads the plane tables and reads status over APB3 on the 100 MHz clock ``pclk``, which is
asynchronous to ``clk``. The scan and test ports complete the pin list.

This document tells you what you see at those ports and registers, cycle by cycle, so that
you can verify the block from outside. What the block computes is defined in the
Archerfish-BIN block specification, which is cited below by section title. Each rule here is
read from the RTL and compared with the specification. Where a table names a check, it is the
bench run (``+test=NAME`` of the top-level testbench), unit bench check or RTL assertion that
fails when the rule is broken. The FIFO and register unit benches are ``ifq_tb`` and
``regs_tb`` in ``tests/unit/front``, and the writer unit bench is ``tb_blw`` in
``tests/unit/back``. Rules where requests meet are checked by steps at the end of the runs
``flush``, ``commit`` and ``resets``, named in `Meeting requests`_. Rules that nothing checks
are collected at the end.

Release 1.1 gates the clocks of the SRAM macros inside the block and changes nothing that this
document describes. The ports, the registers and the cycle behaviour at the ports are those of
release 1.0.

Ports
=====

Each budget is the delay outside the block, counted from the clock edge as it arrives at the
block's registers (the mean register clock arrival, see Integration, section Port
budgets). The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every output
with 2 fF. The minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 30 27

   * - Port
     - Dir
     - Width
     - Clock
     - Value in its domain's reset
     - Budget outside the block
   * - ``clk``
     - in
     - 1
     -
     -
     - Root of the core tree.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - 909 ps to its synchronisers and the test-mode bypass. No hold check.
   * - ``geo_valid``, ``geo_data``
     - in
     - 1, 416
     - ``clk``
     -
     - 410 ps
   * - ``geo_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 365 ps
   * - ``rast_valid``
     - out
     - 1
     - ``clk``
     - 0
     - 365 ps
   * - ``rast_data``
     - out
     - 272
     - ``clk``
     - Not reset. Valid only with ``rast_valid``.
     - 365 ps
   * - ``rast_ready``
     - in
     - 1
     - ``clk``
     -
     - 410 ps
   * - ``pclk``
     - in
     - 1
     -
     -
     - Root of the APB tree.
   * - ``presetn``
     - in
     - 1
     - async
     -
     - 909 ps to its synchronisers and the test-mode bypass. No hold check.
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``pclk``
     -
     - 5,000 ps
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - 5,000 ps
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - 5,000 ps. In ``test_mode`` it follows ``presetn`` through the reset bypass, bounded at
       5,909 ps from the pin.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - 5,000 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk``
     -
     - 410 ps. Held at 0 in the functional mode and at 1 in the shift mode.
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - 1 each
     - ``pclk``
     - Not reset
     - 410 ps in, 365 ps out. This pair carries the one ``pclk`` chain.
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - in, out
     - 15 each
     - ``clk``
     - Not reset
     - 410 ps in, 365 ps out

The same budgets hold in the shift mode, where both clocks run at 10 ns. The RTL ties
``scan_out`` low. In the netlist each ``scan_out`` bit is the ``QN`` of the last flop of its
chain, so it toggles in functional operation.

Primitive input
===============

A primitive is accepted at a rising ``clk`` edge where ``geo_valid`` and ``geo_ready`` are
both 1. ``geo_ready`` comes from a flop and ``geo_valid`` and ``geo_data`` go straight into
flops. The block samples ``geo_data`` only at an accepting edge, so you may change or drop an
offer that has not been accepted. ``geo_ready`` is 0 in each of these cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Timing
   * - The core has not seen enable = 1 and tables_valid = 1 (see `Plane-table commit`_).
     - At most one more primitive is accepted after the core sees enable = 0, because
       ``geo_ready`` is a flop (FIFO unit bench, check ``accept_enable``). The core sees
       an enable write within about 4 ``pclk`` cycles.
   * - The FIFO holds 68 primitives: 64 in its two macros and 4 in flops.
     - ``geo_ready`` rises again when an entry leaves (FIFO unit bench, check ``full``).
   * - An entry was left in the FIFO's hold flop in the cycle before, with room in the
       FIFO. That happens when the output can't take the entry and the macros' one port is
       busy in that cycle, with a read or with the write of an earlier entry, or when the
       output has been blocked for only one cycle while the macros are empty.
     - Low for several cycles in a row. While the replicator takes one primitive every n
       cycles, the FIFO takes n - 2 primitives in n cycles (2 in 3 for n = 3, one pair per
       primitive), so it still fills: at one pair per primitive 40 primitives offered back to
       back are taken in 62 cycles (FIFO unit bench, check ``burst_lane_rate``).
   * - A flush request has reached the FIFO and its token is not yet inserted.
     - Low from the cycle after the request reaches the FIFO until the token is in the input
       flops.
   * - The core is in reset.
     - Low from the fourth ``clk`` edge after ``rst_n`` falls (the fifth if ``rst_n`` falls
       too close to the first). The bench checks it from the eighth, and run ``resets``
       (primitive before a core reset) fails on a primitive taken at the sixth or later.

.. list-table:: ``geo_data`` layout (specification, section Primitive input)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:0], [255:128], [383:256]
     - Vertices 0, 1 and 2, each x [31:0], y [63:32], z [95:64], w [127:96] in FP32
   * - [399:384]
     - Primitive ID
   * - [407:400]
     - Viewport mask, bit v for viewport v
   * - [408], [409], [410]
     - End of batch, cull back-facing, cull front-facing
   * - [415:411]
     - Reserved, ignored and not carried

Output beats
============

A beat is taken at a rising ``clk`` edge where ``rast_valid`` and ``rast_ready`` are both 1.
``rast_valid`` and ``rast_data`` come from flops and hold their value until the beat is taken,
however long ``rast_ready`` stays 0. ``rast_ready`` reaches the load enable of those flops
through one gate, and a second, spare entry takes the beat that release sends in the cycle the
output stalls. While ``rast_ready`` is 1 the block can send one beat per cycle.

A batch is released only after it closes. Its beats come in this order: viewports 0 to 7,
then the touched bins of each viewport in increasing bin number, then the entries of each bin
in append order, which is primitive order. Each entry gives one beat, or two for an extended
record. The specification gives the release order and the admission rules (sections Release,
Admission and Close causes).

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 18 16 16 10 10 10 10 10

   * - Beat
     - [255:0]
     - [263:256] bin, [266:264] viewport
     - [267] first in bin
     - [268] last in bin
     - [269] end of batch
     - [270] continued
     - [271] empty batch
   * - Ordinary entry
     - Ordinary record
     - The list's bin and viewport
     - 1 on the bin's first beat
     - 1 on the bin's last beat
     - 1 on the batch's last beat
     - 0
     - 0
   * - Extended entry, first beat
     - Record ID n
     - The list's bin and viewport
     - 1 on the bin's first beat
     - 0
     - 0
     - 1
     - 0
   * - Extended entry, second beat
     - Record ID n + 1
     - The list's bin and viewport
     - 0
     - 1 on the bin's last beat
     - 1 on the batch's last beat
     - 0
     - 0
   * - Empty batch
     - 0
     - 0, 0
     - 0
     - 0
     - 1
     - 0
     - 1

.. list-table:: Record fields (specification, sections Ordinary record and Extended record)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Field
     - Ordinary record
     - Extended, record ID n
     - Extended, record ID n + 1
   * - Vertex 0 position
     - X0 [23:0], Y0 [47:24], signed 16.8
     - Xh [31:0], Yh [63:32], FP32
     -
   * - Vertex 0 depth
     - Z0 [175:144], FP32 z / w'
     - z [95:64], w' [127:96]
     -
   * - Vertex 1 position
     - X1 [71:48], Y1 [95:72]
     - Xh [159:128], Yh [191:160]
     -
   * - Vertex 1 depth
     - Z1 [207:176]
     - z [223:192], w' [255:224]
     -
   * - Vertex 2 position
     - X2 [119:96], Y2 [143:120]
     -
     - Xh [31:0], Yh [63:32]
   * - Vertex 2 depth
     - Z2 [239:208]
     -
     - z [95:64], w' [127:96]
   * - Primitive ID
     - [255:240]
     -
     - [143:128]
   * - Primitive flags
     -
     -
     - [146:144], ``geo_data[410:408]`` as received
   * - Zero
     -
     -
     - [255:147]

Bit 144 of an extended record is its primitive's end-of-batch flag as received, present on
every pair of that primitive. Only beat flag [269] marks where a batch ends, because a batch
can also close on a full record store, a short pool or a flush.

Batch ends and flush
--------------------

A batch closes for one of four causes, and the rasterizer sees each close only as the beat
with [269] = 1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cause
     - What you see
   * - End of batch on a primitive
     - The batch ends after the primitive's last pair, or after its null token when every pair
       was culled or rejected or the mask was 0. A batch without entries gives the single
       empty beat.
   * - Record store full, pool short
     - The batch ends in front of the pair that does not fit. One primitive's pairs can
       therefore fall into two batches (run ``pool_short``).
   * - Flush
     - Writing CTRL with [1] = 1 inserts a flush token (mask 0, end of batch, ID 0) behind
       every primitive accepted before the request reached the FIFO. It closes the batch like
       an end-of-batch flag, so a flush of an empty batch gives one empty beat. The token is
       not counted in PRIMS. Each flush request gives its own token, also while the FIFO is full.

The flush request crosses to the core in 2 to 3 ``clk`` cycles after the write's access
edge, so the split point moves by a few primitives under traffic. Leave 32 ``clk`` cycles
between the last accepted primitive and the flush write if you need to know which primitives
the flush follows (run ``flush``, which finds one split point between the primitives accepted
before the write and those accepted 20 cycles after it).

Registers
=========

The APB block is an APB3 slave with no wait states. ``apb_pready`` is 1 outside the APB
reset, also between transfers. Read data and ``apb_pslverr`` are decided in the setup phase,
so an access returns the state that stood in its setup cycle. Only ``apb_paddr[11:2]`` is
decoded. Addresses that are not listed read 0 and ignore writes, and writes to read-only
registers are ignored, all without an error (run ``commit``, register map step, and register
unit bench, check ``map``).

.. list-table::
   :header-rows: 1
   :widths: 11 13 6 11 59

   * - Address
     - Name
     - Access
     - Reset
     - Read and write
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable. Every CTRL write writes it, so keep [0] = 1 when you flush or commit. A write
       with [1] = 1 requests one flush and a write with [2] = 1 requests a commit. Bits [31:1]
       read 0.
   * - 0x004
     - STATUS
     - RO
     - 0
     - Snapshot of the core, see `STATUS`_.
   * - 0x008, 0x00C
     - GUARD_X, GUARD_Y
     - RW
     - 0x40800000
     - FP32 guard-band factors (4.0). Sent to the core by the configuration crossing.
   * - 0x010
     - PROBE_ID
     - RW
     - 0
     - [15:0] primitive ID to time. A write arms the probe and clears PROBE_CYCLES. [31:16]
       read 0.
   * - 0x014
     - PROBE_CYCLES
     - RO
     - 0
     - [15:0] ``clk`` cycles from the probed primitive's handshake to its first append,
       saturating at 0xFFFF. [31] valid. [30:16] read 0. Reads 0 after a PROBE_ID write until
       a snapshot carries the new arming.
   * - 0x020 to 0x02C
     - PRIMS, PAIRS, BEATS, BATCHES
     - RO
     - 0
     - 32-bit counters that wrap, cleared by ``rst_n`` only (specification, section
       Registers). Read through the snapshot. BATCHES counts batches whose last beat has
       entered the output buffer, empty batches included. With ``rast_ready`` at 0, BATCHES
       can therefore run up to two batches ahead of the end-of-batch beats taken.
   * - 0x800 to 0x9FC
     - PLANE
     - WO
     - none
     - Plane-table window, see `Plane-table commit`_. Reads give 0. Address bit 8 is not
       decoded.

The configuration crossing carries enable, GUARD_X, GUARD_Y and PROBE_ID to the core. It
resends the whole set every 3 ``pclk`` cycles, as soon as the core has taken the last copy, so
a write reaches the core within about 4 ``pclk`` cycles. The bench leaves 10 ``pclk`` cycles
after a PROBE_ID write before it offers the probed primitive. Change GUARD_X, GUARD_Y and
PROBE_ID only while STATUS[5] reads 0. The lanes take a new guard value at one ``clk`` edge, so
a pair in flight may use either value, and a probed primitive in flight keeps its mark after a
PROBE_ID write (section Meeting requests).

STATUS
------

STATUS, PROBE_CYCLES and the counters are copies of a core snapshot. The APB side requests a
new snapshot as soon as the last one has arrived, which is every 4 ``pclk`` cycles. Every copy
loads at one ``pclk`` edge from core flops that hold still between requests, so one read never
mixes two snapshots. Two reads may come from different snapshots. Every copy shows the core as
it stood between 7 and 2 ``pclk`` cycles before the read's setup cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - [0]
     - Active buffer index.
   * - [1]
     - tables_valid. Set by a completed commit, cleared by ``rst_n``.
   * - [2]
     - Commit pending. It rises with the commit write itself and falls with the snapshot
       that carries the core's acknowledge. It also reads 1 while the last snapshot shows the
       core still waiting to swap or draining the old buffer, which the core keeps across
       ``presetn`` alone.
   * - [3]
     - Index known. It is set by the first STATUS read whose setup cycle follows a snapshot
       that arrived after the last reset. That read returns [3] = 0 and later reads return 1.
   * - [4]
     - The core's enable.
   * - [5]
     - Busy. 1 while work lies between the FIFO and the output buffer, and for 32 ``clk``
       cycles after.
   * - [31:6]
     - Read 0.

Plane-table commit
==================

Each lane has a plane table with two buffers. The core holds the active index. APB writes go
to the other buffer, the shadow, of every lane's table through the macro's ``pclk`` write
port. A commit swaps the buffers at a primitive boundary. Use this sequence.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Step
     - You
     - Block
   * - 1
     - After a reset, read STATUS until [3] reads 1. Wait 256 ``clk`` cycles after the reset
       first.
     - Refuses PLANE writes until the index is known.
   * - 2
     - Write every word 0 to 2 of every viewport that primitives will use. PLANE address bits
       [7:5] are the viewport, [4:3] the word and [2] the half.
     - Writes the shadow buffer, ``~STATUS[0]``, under the macro's half mask.
   * - 3
     - Write CTRL = 0x5 (commit, enable kept).
     - STATUS[2] reads 1 from the next transfer. PLANE writes are refused with
       ``apb_pslverr`` = 1 and change nothing.
   * - 4
     - Read STATUS until [2] reads 0.
     - Swaps the index when the replicator is between primitives. Waits until no pair tagged
       with the old buffer has table reads left, sets tables_valid and acknowledges. The same
       snapshot shows [2] = 0 and the new index. Every primitive accepted more than 6 ``clk``
       cycles after the commit write's access edge reads the new buffer. One accepted earlier
       reads either buffer, by where the replicator stands.
   * - 5
     - Write the next shadow when you need it.
     - Accepts PLANE writes again.

On an idle block the run ``commit`` measures 110 ``clk`` cycles from the commit write to the
STATUS read that shows [2] = 0. A PLANE write that completes before the commit write is in the
macro before the commit request leaves the APB side, because the table write lands at the
``pclk`` edge after its access.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous at the pins and
synchronised by two flops in each clock domain. Every crossing flop takes either reset, so a
reset of one side alone makes no false flush or commit. Hold each reset low for at least
16 ``pclk`` cycles (160 ns, 176 ``clk`` cycles), alone or with the other (specification,
section Minimum reset length). Both clocks must run during a reset, because every flop resets
synchronously. Every reset in the bench is 16 ``pclk`` cycles long.

.. list-table:: Ports during and after each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``geo_ready``
     - 0 from the fourth ``clk`` edge after ``rst_n`` falls. Stays 0 after the reset until
       you commit the tables again, because tables_valid is cleared.
     - Keeps its rules during the reset. After it, the configuration crossing carries
       enable = 0 and ``geo_ready`` falls within about one ``pclk`` cycle and 4 ``clk`` cycles
       of ``apb_pready`` rising. Primitives accepted until then are binned and released.
   * - ``rast_valid``, ``rast_data``
     - ``rast_valid`` is 0 from the fourth ``clk`` edge. A release in progress stops without
       its end-of-batch beat. The open batch is lost, and no beat follows the reset until a new
       batch closes.
     - Unaffected. The open batch is released as usual.
   * - ``apb_pready``
     - 1. APB stays available.
     - 0 from the second or third ``pclk`` edge after ``presetn`` falls, 1 again two or three
       edges after it rises. A transfer held across the reset completes in the first cycle
       with ``apb_pready`` = 1, and returns the reset state.
   * - ``apb_prdata``, ``apb_pslverr``
     - STATUS, PROBE_CYCLES and the counters read 0 until the first snapshot after the reset.
       CTRL, GUARD_X, GUARD_Y and PROBE_ID keep their values. PLANE writes are refused from
       the second or third ``pclk`` edge after ``rst_n`` falls until the index is known again.
     - 0 during the reset, except in a transfer held across it. After it, every register
       reads its reset value, the snapshot copies read 0 until the first snapshot, and PLANE
       writes are refused until the index is known and while STATUS[2] reads 1.

After ``rst_n`` alone the active index is 0 and tables_valid is 0. Read STATUS, write every
table word again, and commit. After ``presetn`` alone the core keeps its index, tables_valid,
counters and open batch. Read STATUS, write GUARD_X and GUARD_Y if they differ from 4.0, and
set enable. A commit that the core had issued before the reset still swaps and drains. The
first snapshot after the reset carries it, so STATUS[2] reads 1 and PLANE writes are refused
until the core acknowledges. Read STATUS until [3] = 1 and [2] = 0 before you write the
tables, as after any commit. In ``test_mode`` each reset reaches the ports two edges sooner than
in the table: ``geo_ready`` and ``rast_valid`` are 0 from the second ``clk`` edge after ``rst_n``
falls (the third if it falls too close to the first), and ``apb_pready`` follows ``presetn`` at
once.

Meeting requests
================

The table lists every pair of requests that can meet on one address, flop or handshake, with
the outcome, or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests that meet
     - Outcome
     - Check
   * - PLANE write while a commit is pending
     - Refused, ``apb_pslverr`` = 1, table unchanged.
     - Run ``commit`` (four rounds, beats of the following batch). Register unit bench,
       check ``commit``
   * - PLANE write in the transfer right after the commit write
     - Always refused, because the acknowledge needs at least two ``pclk`` synchroniser
       stages.
     - Run ``commit``, four rounds
   * - Commit write while a commit is pending
     - Ignored. One swap.
     - Register unit bench, check ``commit`` (two writes, one request)
   * - Commit request while the replicator is inside a primitive
     - The swap waits for the primitive boundary. Every pair of a primitive reads one
       buffer. Every primitive accepted more than 6 ``clk`` cycles after the commit write's
       access edge reads the new buffer. One accepted earlier reads either buffer, by where
       the replicator stands.
     - Run ``commit``, commit during traffic (three rounds, one swap point that fits)
   * - Swap while pairs tagged with the old buffer still read it
     - The acknowledge waits for their reads. A PLANE write right after the acknowledge
       changes no beat.
     - Run ``commit``, commit behind a held lane (three rounds)
   * - Flush request and an end-of-batch primitive in the same cycle
     - The token goes behind every primitive accepted up to and including the cycle the
       request reaches the FIFO. The primitive's batch closes, then the token closes an empty
       batch, which gives one empty beat.
     - Run ``flush``, flush and end of batch in one cycle. Each round offers the primitive
       at a different cycle of the flush write and judges the beats by where it was taken
       against the first low ``geo_ready``. The run fails unless some round takes it in the
       request's cycle. FIFO unit bench, check ``flush`` (token order, 21 tokens)
   * - Flush request while primitives flow
     - Token in order behind the primitives accepted before the request arrived.
     - Run ``flush``, flush during traffic (three rounds)
   * - Two flush writes back to back
     - Two tokens. The second closes an empty batch, which gives one empty beat.
     - Run ``flush`` (back to back). Register unit bench, check ``flush`` (five writes, five
       requests)
   * - Flush writes while the FIFO is full
     - One token each, in order, as the FIFO takes entries again. Each token after the first
       closes an empty batch, which gives one empty beat.
     - FIFO unit bench, check ``flush_while_full`` (four requests 20 cycles apart on a full
       FIFO, four tokens)
   * - Flush with enable = 0
     - Carried out.
     - Run ``flush`` (together with disable)
   * - Flush and commit in one CTRL write
     - Both are carried out. The order of the token and the swap is free.
     - Run ``flush``, flush and commit in one CTRL write: on an idle block, then three rounds
       during traffic. Any token point and swap point, in either order, is accepted. A record
       that is lost, doubled or projected from two buffers fails the run, and so does an
       index that does not change
   * - Enable write 0 while a primitive is offered
     - At most one more primitive is accepted after the core sees enable = 0.
     - FIFO unit bench, check ``accept_enable``
   * - Back-to-back appends to one bin
     - One append per cycle through the writer's bypass. The list keeps append order.
     - Run ``append_same_bin`` (240 appends to one bin, then 200 to one bin of two
       viewports). Run ``dr01``. Writer unit bench (``append_ready`` never 0, 60 appends to
       one bin)
   * - Hits of two lanes for one viewport
     - Taken in admission order. At ``NUM_LANES`` = 1 there is one lane, so this cannot occur.
     - Not applicable at one lane
   * - Read of STATUS, PROBE_CYCLES or a counter in the cycle a snapshot arrives
     - Returns the snapshot that stood in the setup cycle, whole.
     - Run ``commit``, reads in a snapshot's cycle: BEATS, STATUS and PROBE_CYCLES read
       during a release of one beat per cycle. A BEATS value must miss no beat sent more than
       7 ``pclk`` cycles before the setup cycle and count none sent less than 2 before it.
       The reads meet all four phases of the refresh. Run ``commit`` also polls PROBE_CYCLES
       during binning and fails if a valid count changes.
   * - The STATUS read that makes the index known
     - Returns [3] = 0. Later reads return 1.
     - Register unit bench, check ``status_enable``. Every bench run learns the index this
       way
   * - PROBE_ID write while a probed primitive is in flight
     - The old count is cleared. A primitive with the new ID that is taken before the old
       one's first append can be timed to that append, so write PROBE_ID only while the
       block is idle.
     - Register unit bench, check ``probe`` (the count cleared by the write)
   * - Primitive with the probed ID after the timed one
     - Not timed, and it does not end the timed primitive's count. A timed primitive without
       a hit leaves [31] clear.
     - Register unit bench, checks ``probe_first_match``, ``probe_later_match`` and
       ``probe_no_hit``. FIFO unit bench, check ``probe_disarmed`` (no mark while disarmed)
   * - Either reset, then a primitive with the ID that PROBE_ID holds
     - Not timed. Either reset disarms the probe, and only a PROBE_ID write arms it.
     - Register unit bench, checks ``probe_after_resets``, ``probe_after_core_reset`` and
       ``probe_after_apb_reset``
   * - PROBE_CYCLES read while its primitive is binned
     - [31] = 0 until the first append. Once [31] = 1, the count does not change.
     - Run ``commit``, eight rounds of polling
   * - Configuration write (GUARD_X, GUARD_Y, PROBE_ID) while busy
     - The core takes the new set at one ``clk`` edge. A pair in flight may use either value.
     - None. The specification asks you to change them only while the block is idle.
   * - ``presetn`` at any point of a commit handshake
     - One swap or none, never half. A commit acknowledged before the reset stays.
     - Run ``commit``, 82 reset points 2 ``clk`` cycles apart. Register unit bench, check
       ``apb_reset_in_commit``
   * - ``rst_n`` at any point of a commit handshake
     - Index 0, tables_valid 0, no swap after the reset.
     - Run ``commit``, 28 reset points 6 ``clk`` cycles apart. The run first measures the
       handshake on an idle block (110 ``clk`` cycles, section `Plane-table commit`_).
       ``rst_n`` then falls at points from the commit write's setup phase to 40 cycles beyond
       that time, so the number of points follows the measured time. After each reset a
       PLANE write is refused, the index reads 0 and no primitive is accepted until the next
       commit
   * - ``presetn`` at any point of a flush handshake
     - One flush or none, never two.
     - Run ``flush``, 37 reset points 2 ``clk`` cycles apart
   * - ``rst_n`` while a flush request crosses
     - The flush is lost with the open batch. No flush follows the reset.
     - Run ``resets`` (core reset after an odd number of flushes). Register unit bench,
       check ``random_resets``. Run ``resets``, core reset across a flush: ``rst_n`` falls
       at 7 points 1 ``clk`` cycle apart, from 4 cycles before to 2 after the flush write's
       access edge, after an even and after an odd number of flushes (14 resets). No beat
       of the open batch and no empty beat may follow, and BATCHES reads 1 after the next
       batch.
   * - ``presetn`` while the core holds a commit it has not finished
     - The core still swaps and drains. The first snapshot after the reset shows the commit
       busy, so STATUS[2] reads 1 and PLANE writes are refused until the core acknowledges.
       The snapshot that ends it also shows the new index, so the next write goes to the
       buffer that no pair reads.
     - Run ``commit``, APB reset behind a held lane (three rounds). Every held pair must fit
       one swap point. In poppy all 48 PLANE writes of each round were refused.
   * - APB transfer held across ``presetn``
     - Completes in the first cycle after the reset with the reset state. A held write takes
       effect when it completes. A held PLANE write is refused, because the index is unknown.
     - Register unit bench, check ``apb_reset_alone``. Run ``resets`` (``apb_pready`` 0
       during the reset)
   * - Flush or commit written while ``rst_n`` is low
     - Lost. No token and no swap follow, and STATUS[2] reads 0 after the reset.
     - In part: in the two rows above on ``rst_n`` at a commit handshake and while a flush
       request crosses, the earliest reset points fall before the write's access edge
   * - APB access during ``rst_n`` alone
     - Served. PLANE writes are refused.
     - Run ``resets`` (CTRL read during the core reset, refused write in the first cycle
       after it)
   * - ``geo_*`` handshake in the cycles before ``rst_n`` takes effect
     - The primitive is accepted and then lost with the open batch.
     - Run ``resets``, primitive before a core reset: offers for the first to the sixth
       ``clk`` edge after ``rst_n`` falls. No beat of a taken primitive may follow the reset
   * - Access in the first cycle after each reset
     - Served, with PLANE writes refused.
     - Run ``resets`` after every reset, alone and together, and in ``test_mode``

The five rule steps named above (flush and end of batch in one cycle, flush and commit in
one CTRL write, reads in a snapshot's cycle, core reset across a flush and primitive before a
core reset) run at the end of their runs. Each starts from both resets and a vector file of
its own: ``flush_eob``, ``flush_commit`` and ``snapshot``, and ``after_core_reset`` for the two
core-reset steps, which replay it after each of their core resets. The script
``tests/bench/bad_rules.sh`` runs the steps alone (``+rules_only``). It shows that each step
fails when it expects an outcome that this table forbids (``+wrong=NAME``), and that the run
``flush`` fails when one record bit of ``flush_commit.exp`` changes.

The RTL also asserts that the probed primitive's first append comes within 27 cycles of its
acceptance whenever no unit is stalled. Each of its own pairs that waited for the lane moves
the start of those 27 cycles to that pair's acceptance by the lane, so the assertion sets no
total: a pair of more than one bin behind seven culled pairs of its primitive passes it at 48
cycles (run b02_latency, commit a1926ac).

Rules without a check
=====================

No bench run, unit bench or assertion checks this rule.

- A configuration write (GUARD_X, GUARD_Y or PROBE_ID) while busy. The specification forbids
  it and gives it no error response, so the block takes the write like any other and there
  is no outcome at the ports to check.
