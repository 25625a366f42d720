Interface of the gather-scatter cluster
=======================================

This document defines what is seen at the ports and registers of
``gsd_cluster``, and at the ports of ``gsd_tile`` as a hardened block. It is
written to be verified from. The function and the structure behind the ports
are described in the specification.

Conventions
-----------

Every core-side and mesh port is synchronous to ``clk`` and is sampled at the
rising edge. A *cycle* is one ``clk`` period (909 ps) unless ``cfg_clk`` is
named. A valid/ready transfer takes place in the cycle in which valid and
ready are both high at the rising edge that ends it, and we call that cycle
the *acceptance cycle*. A valid may fall, and its data change, before the
transfer. Cycle numbers such as "cycle c + 4" count rising edges
of ``clk`` after the acceptance cycle c. Data outputs are undefined while
their valid is low, and the testbench must not check them then, unless the
port's table below gives their value. Inputs are ignored while the logic
behind them is in reset.

The values below are used throughout, and the testbench uses them as
given here. Where the RTL has a parameter of the same name, it holds the
same value.

.. list-table:: Interface parameters
   :header-rows: 1
   :widths: 22 12 66

   * - name
     - value
     - meaning
   * - ``LANES``
     - 8
     - reduction lanes of a tile (parameter of ``gsd_tile``); 4 is also
       built, with two passes an add and half the rate
   * - ``MESH_REQ_CREDITS``
     - 6
     - request credits of each mesh port after reset (router request buffer)
   * - ``RX_DEPTH``
     - 8
     - receive buffer slots of each mesh port, and the router's response
       credits for that port after reset
   * - ``REQ_CREDITS``
     - 4
     - request credits of each tile after reset (top request queue per tile)
   * - ``RSP_DEPTH``
     - 6
     - response buffer entries of each tile, and the top's response credits
       for that tile after reset
   * - ``TRACKER_ENTRIES``
     - 32
     - tracker entries of a tile (see Index port and retirement for the
       most indices a tile holds)
   * - ``SPM_READ_LATENCY``
     - 4
     - cycles from the acceptance of a scratchpad read to its read data
   * - ``CSR_LATENCY``
     - 2
     - cycles from ``csr_valid`` to ``csr_rvalid`` at the tile boundary
   * - ``RST_EXIT_MAX``
     - 8
     - cycles after ``rst_n`` rises by which every idle core-side port is
       ready again
   * - ``READY_RETURN_MAX``
     - 8
     - cycles after the cause of a low core-side ready has cleared by which
       the ready is high again
   * - ``REG_ACK_MAX``
     - 8
     - ``cfg_clk`` cycles from ``reg_req`` (or its fall) being high (or low)
       to the matching edge of ``reg_ack``, outside reset
   * - ``T_MESH_MAX``
     - 256
     - worst time, in cycles, from a request flit leaving the cluster to its
       response reaching the router port that faces the cluster
   * - ``RST_N_MIN``
     - 272
     - minimum low time of ``rst_n`` in cycles (derived in the
       specification, section Resets)
   * - ``CFG_RST_N_MIN``
     - 4
     - minimum low time of ``cfg_rst_n`` in ``cfg_clk`` cycles

Ports of gsd_cluster
--------------------

``P`` is a mesh port number (0 to 3) and ``T`` a tile number (0 to 7). Ports
0 and 1 are on the west edge, 2 and 3 on the east edge. The core-side ports
of tiles 0 to 3 are on the south edge and those of tiles 4 to 7 on the north
edge, each at its tile's column. The register port, the clocks, the resets and
the test ports are at the southwest corner.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - width
     - clock
     - behaviour
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps, runs during reset
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``, runs during
       reset; may stop while ``reg_req`` and ``reg_ack`` are low
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, at least
       ``RST_N_MIN`` cycles long; a link reset shared with the routers'
       cluster-facing ports
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously, at least
       ``CFG_RST_N_MIN`` ``cfg_clk`` cycles long
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - shift
     - chains 4T to 4T+3 belong to tile T, 32 to 34 to the top's ``clk``
       logic, 35 to the top's ``cfg_clk`` logic
   * - ``scan_out``
     - out
     - 36
     - shift
     - chain outputs as ``scan_in``; tied to 0 in the RTL, connected at scan
       stitching

.. list-table:: Mesh port P (P = 0 to 3)
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - clock
     - behaviour and value in reset
   * - ``meshP_req_valid``
     - out
     - 1
     - clk
     - one request flit in this cycle; sent only with a credit; low from the
       fall of ``rst_n`` (asynchronously) until the logic has left reset
   * - ``meshP_req_flit``
     - out
     - 128
     - clk
     - request flit, valid with ``meshP_req_valid``
   * - ``meshP_req_credit``
     - in
     - 1
     - clk
     - one pulse per freed router request-buffer slot; ignored in reset
   * - ``meshP_rsp_valid``
     - in
     - 1
     - clk
     - one response flit in this cycle; the router sends only with a credit;
       the router port discards responses while ``rst_n`` is low
   * - ``meshP_rsp_flit``
     - in
     - 256
     - clk
     - the 32-byte row
   * - ``meshP_rsp_tag``
     - in
     - 8
     - clk
     - tag of the request that the row answers
   * - ``meshP_rsp_credit``
     - out
     - 1
     - clk
     - one pulse per freed receive-buffer slot; low from the fall of
       ``rst_n`` until the logic has left reset

.. list-table:: Core side of tile T (T = 0 to 7)
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - clock
     - behaviour and value in reset
   * - ``coreT_idx_valid``
     - in
     - 1
     - clk
     - index word offered
   * - ``coreT_idx_ready``
     - out
     - 1
     - clk
     - index can be accepted; low from the fall of ``rst_n``
       (asynchronously) until the logic has left reset
   * - ``coreT_idx_data``
     - in
     - 64
     - clk
     - index word
   * - ``coreT_done_valid``
     - out
     - 1
     - clk
     - one pulse per retired index, in acceptance order; low in reset
   * - ``coreT_done_last``
     - out
     - 1
     - clk
     - last flag of the retired index, valid with ``coreT_done_valid``;
       low in every other cycle while ``rst_n`` is high
   * - ``coreT_spm_valid``
     - in
     - 1
     - clk
     - scratchpad access offered
   * - ``coreT_spm_ready``
     - out
     - 1
     - clk
     - access can be accepted; low in reset (asynchronously from the fall
       of ``rst_n``)
   * - ``coreT_spm_write``
     - in
     - 1
     - clk
     - 1 write, 0 read
   * - ``coreT_spm_addr``
     - in
     - 7
     - clk
     - [6:2] slot, [1:0] 64-bit word within the 256-bit slot
   * - ``coreT_spm_wdata``
     - in
     - 64
     - clk
     - write data
   * - ``coreT_spm_rvalid``
     - out
     - 1
     - clk
     - read data valid, ``SPM_READ_LATENCY`` cycles after acceptance, no
       backpressure; low in reset
   * - ``coreT_spm_rdata``
     - out
     - 64
     - clk
     - read data, valid with ``coreT_spm_rvalid``

.. list-table:: Register port
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - clock
     - behaviour and value in reset
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - request of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 write, 0 read, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - byte address, stable while ``reg_req`` is high; bits [1:0] are
       ignored
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge; low from the fall of ``cfg_rst_n`` (asynchronously)
       until the register port has left reset; not affected by ``rst_n``
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high after a read

The core-side ports pass through the top to the tile without a register of
their own, so their timing at the cluster boundary is the tile's.

Word formats
------------

Bits not named in a format are reserved. Reserved input bits are ignored and
reserved output bits are driven to zero.

.. list-table:: Index word (``coreT_idx_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [31:0]
     - row
     - source row number, in 32-byte segments
   * - [36:32]
     - slot
     - destination scratchpad slot (0 to 31)
   * - [37]
     - last
     - returned with the index's retirement on ``coreT_done_last``
   * - [63:38]
     - reserved
     - ignored

.. list-table:: Request flit (``meshP_req_flit``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:0]
     - address
     - byte address, ``TABLE_BASE + (row << 5)`` modulo 2\ :sup:`64`, with
       ``TABLE_BASE`` of the requesting tile
   * - [71:64]
     - tag
     - ``{tile[2:0], entry[4:0]}``, the requesting tile and its coalescer
       entry
   * - [73:72]
     - port
     - number of the mesh port that the flit leaves by (equal to P)
   * - [79:74]
     - zero
     -
   * - [95:80]
     - source
     - ``CLUSTER_ID[15:0]``
   * - [127:96]
     - zero
     -

The coalescer entry is ``entry[4:3]`` = bank and ``entry[2:0]`` = position
within the bank. The bank is the XOR fold of the row's sixteen 2-bit groups::

   bank = row[1:0] ^ row[3:2] ^ row[5:4] ^ ... ^ row[31:30]

so ``tag[4:3]`` of every request flit equals the fold of its row, which the
testbench can check. Which free position of the bank is allocated is not
specified.

For example, tile 5 with ``TABLE_BASE`` = 0x0000_0040_0000_0000 and
``CLUSTER_ID`` = 0x0003 requests row 0x0000_1234. The row's 2-bit groups
from bit 0 up are 0, 1, 3, 0, 2, 0, 1, 0 and then zeros, which fold to bank
1. Allocated at position 2, the entry is 10, and the flit leaves by port 2
with address 0x0000_0040_0002_4680, tag 0xAA (tile 5, entry 10), port 2 and
source 0x0003.

A response carries the row in ``meshP_rsp_flit`` and the request's tag in
``meshP_rsp_tag``. Lane i (0 to 7) is bits [32i+31:32i]. In FP32 format a
lane holds one binary32 value. In BF16 format it holds two bfloat16 values,
element 2i in bits [32i+15:32i] and element 2i+1 in bits [32i+31:32i+16]. A
scratchpad slot uses the same layout, and scratchpad word w (``spm_addr[1:0]``
= w) is bits [64w+63:64w] of the slot.

Index port and retirement
-------------------------

Each accepted index adds its row into its destination slot. The tile accepts
one index a cycle while it has room. ``coreT_idx_ready`` is low while any of
these holds:

* the core reset is in progress, or the logic has not yet left reset;
* all ``TRACKER_ENTRIES`` tracker entries are in use;
* the row of the index held in the input stage neither matches a pending
  entry nor finds a free entry in its bank;
* the index held in the input stage is a miss and the tile holds no request
  credit;
* a scratchpad access is in flight, or ``coreT_spm_valid`` is held high
  (see Ordering of the two core-side ports).

Every accepted index retires exactly once. Retirement is reported by one
cycle of ``coreT_done_valid`` with ``coreT_done_last`` equal to the index's
last flag, in the order in which the indices were accepted. There is at
most one retirement a cycle and no backpressure. ``coreT_done_last`` is low
in every cycle in which ``coreT_done_valid`` is low while ``rst_n`` is high.
The last flag has no other effect in the tile. ``RETIRE_COUNT`` counts the
pulses.

An index retires once the tile has taken its add into the read-modify-write
pipeline, before the add is written to the scratchpad. The write comes at
most four cycles after the ``coreT_done_valid`` pulse (five at ``LANES`` =
4). The core can rely on the scratchpad port instead. It stays closed until
every retired add has been written (see Ordering of the two core-side
ports), so a scratchpad read accepted after the last retirement returns the
sum of every retired index.

Without contention an index accepted in cycle a retires with
``coreT_done_valid`` in cycle a + 14 + L, where L is the mesh round trip
outside the cluster (see the specification, section Tracker round trip).
The interface guarantees order and exactly-once retirement, not a latency.

Nor does it guarantee one retirement a cycle. Two adds into one slot are
never started in consecutive cycles (the specification, section
Throughput), so a stream whose indices all name one slot retires at most one
index every two cycles. At ``LANES`` = 8 such a tile gives 0.5 index a
cycle, 17.6 GB/s instead of 35.2 GB/s. Adds into other slots fill the gaps,
so a stream that mixes slots is not held to that rate.

Up to five accepted indices wait ahead of the tracker, in the input
register, the three-entry skid buffer and the lookup register. A tile
therefore holds at most ``TRACKER_ENTRIES`` + 5 = 37 indices that have been
accepted and not yet retired. While no response arrives, it accepts at most
8 + 5 = 13 indices whose rows are distinct and fall in one bank.

Scratchpad access port
----------------------

The scratchpad port reads or writes one 64-bit word of a slot. It is used to
preload slots before a run and to read the sums after it.

* A write accepted in cycle c replaces word ``spm_addr[1:0]`` of slot
  ``spm_addr[6:2]`` with ``coreT_spm_wdata``. Later reads and adds see it.
* A read accepted in cycle c returns the word on ``coreT_spm_rdata`` with
  ``coreT_spm_rvalid`` high in cycle c + ``SPM_READ_LATENCY`` for exactly one
  cycle. There is no backpressure on read data.
* Accesses take effect in acceptance order, so a read accepted after a write
  to the same word returns the written data. The port accepts one access a
  cycle while the core keeps ``coreT_spm_valid`` high. After an acceptance
  that follows a cycle with ``coreT_spm_valid`` low, the port can be closed
  for one cycle.
* Words are stored as given. The tile does not flush or canonicalize a value
  until an add reads it.

Ordering of the two core-side ports
-----------------------------------

The index port and the scratchpad port are interlocked so that each access
sees every index accepted before it, and no index sees a scratchpad access
accepted after it.

* ``coreT_spm_ready`` is low from the cycle after an index is accepted until
  that index and every other index in the tile have retired and their adds
  have been written. An index counts as held from its acceptance, including
  the cycles it spends in the input skid buffer and decode stage, until its
  ``coreT_done_valid`` pulse, and its add is written at most four cycles
  after that pulse (five at ``LANES`` = 4). A tile that holds no index and
  has written every add is *idle*.
* ``coreT_idx_ready`` is low from the cycle after a scratchpad access is
  accepted until the access has completed, that is until a write has been
  stored or a read has returned its data.
* The two readies are never high in the same cycle except on an idle tile.
  On an idle tile both are high every other cycle and both low in between.
  After a transfer accepted in a cycle in which both were high, both are
  low in the next cycle, and the port that accepted is open again from the
  cycle after. It then stays open, and the other closed, while the core
  keeps that port's valid high.
* When both ports accept in the same cycle (possible only on an idle tile),
  the scratchpad access is ordered first. A read returns the slot without
  the index's row, and a written word receives the index's add afterwards.
* While ``coreT_spm_valid`` is held high and the access has not been
  accepted, the index port closes so that the tile drains and the access can
  be taken. If ``coreT_spm_valid`` is high without acceptance in cycles c
  and c + 1, ``coreT_idx_ready`` is low from cycle c + 2 until the access
  has been accepted and has completed. An index can still be accepted in
  cycle c + 1. A core that wants the full index rate must not hold a
  scratchpad request during its stream.

If the last ``coreT_done_valid`` pulse of a stream is in cycle d, the
scratchpad port is ready again at the latest in cycle d + 6 if
``coreT_spm_valid`` is high from cycle d + 3 or earlier, and in cycle d + 7
otherwise. At ``LANES`` = 4 each comes one cycle later, in d + 7 or d + 8.
In both builds the port is therefore ready within ``READY_RETURN_MAX``
cycles of the last ``coreT_done_valid`` pulse. A read accepted then returns
the sum of every index retired before it, and a write accepted then is
applied after every retired add.

Credit channels
---------------

Every channel between the cluster and the mesh, and between the top and a
tile, is credit-based. The sender holds a counter that starts at the
channel's initial count when its logic leaves reset, decrements on every
flit sent and increments on every credit pulse. A flit is sent only while the
counter is above zero. The receiver returns exactly one credit pulse (one
cycle high) for every buffer slot it frees, at most one a cycle, and never
returns a credit before the flit that it answers has been received. So the
sender's counter never exceeds the initial count and the receiver's buffer
never overflows. Both ends of a channel are reset by the same reset, so no
credit is lost or created by a reset.

.. list-table:: Credit channels
   :header-rows: 1
   :widths: 16 14 14 12 44

   * - channel
     - sender
     - receiver
     - initial credits
     - credit returned when
   * - mesh request P
     - cluster (``meshP_req_*``)
     - router
     - ``MESH_REQ_CREDITS`` = 6
     - the router frees a request-buffer slot (``meshP_req_credit``)
   * - mesh response P
     - router
     - cluster (``meshP_rsp_*``)
     - ``RX_DEPTH``
     - a response leaves port P's receive buffer for its tile; the pulse
       on ``meshP_rsp_credit`` comes in the cycle after the entry is read,
       stale responses included
   * - tile request
     - tile (``req_*``)
     - top
     - ``REQ_CREDITS`` = 4
     - the request leaves the top's queue for a mesh port (``req_credit``)
   * - tile response
     - top (``rsp_*``)
     - tile
     - ``RSP_DEPTH`` = 6
     - a response buffer entry is freed, in the cycle after its last waiter
       has issued its add, or when the response is dropped as stale
       (``rsp_credit``)

At full rate each channel carries one flit a cycle, so each loop (flit out,
credit back, credit usable) must take no more cycles than its initial count.
The specification, section Credits, gives each loop's length. On a mesh
request channel the cluster ignores a credit pulse that arrives while its
counter is already at the initial count, and records it in ``STATUS``.
Between the top and a tile such an extra credit pulse is forbidden. A
response flit that arrives at a full receive buffer is dropped
and recorded in ``STATUS``. Neither can happen with a router that keeps the
rules above.

The mesh must answer each request exactly once, with the request's tag and in
any order, on the port that the request left by (flit bits [73:72]). A
response on another port is still delivered to its tile; only the rate needs
the request's port. The integration notes state these assumptions and the
round-trip bound.

Meeting of requests on one address or resource
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two or more indices on one row while its entry waits for the response
     - They coalesce. One request flit is sent, and the row is added into the
       slot of every waiting index. The entry stops matching in the cycle its
       response is in the tile's response register, and is free for another
       row from the next cycle. An index looked up from that cycle on
       allocates an entry and sends a new request. So a
       row is requested between once and once per index, depending on
       timing. The table in memory must not
       change during a run, or which version an index adds is free.
   * - several adds into one slot, from one row or from different rows
     - The order of the adds is free. For a slot lane that received k adds of
       values x\ :sub:`1` to x\ :sub:`k` into a zero slot, the result r
       satisfies \|r − Σx\| ≤ (k−1)·2\ :sup:`−24`·Σ\|x\| + k·2\ :sup:`−126`.
       If the slot held a nonzero value x\ :sub:`0` before, x\ :sub:`0` is
       included in both sums and k replaces k−1. When every partial sum in
       every order is exactly representable, the result is exact, bit for
       bit. BF16 is checked with exact data only.
   * - an index and a scratchpad access accepted in the same cycle
     - The scratchpad access is ordered first (see Ordering of the two
       core-side ports).
   * - a scratchpad access offered while adds of retired indices are still
       being written
     - The port stays closed until the last add is written. A read accepted
       then returns the slot with every retired add in it, and a written word
       replaces the slot's word after those adds.
   * - a ``CTRL`` write while the tile is not empty
     - Refused. ``CTRL`` is unchanged and tile ``STATUS[1]`` is set. The
       tile is empty when it is idle (see Ordering of the two core-side
       ports), so a write is refused until every retired add has been
       written, too. If nothing else arrives, the tile is empty from the 5th
       cycle after the last ``coreT_done_valid`` pulse (the 6th at ``LANES``
       = 4). Because the write crosses from
       ``cfg_clk``, its outcome is defined only if the tile is empty, or
       busy, for the whole register transfer. Otherwise either outcome can
       occur, and ``CTRL`` and ``STATUS[1]`` show which.
   * - an index accepted in the cycle a ``CTRL`` write is applied
     - The index is added in the new format. Every add uses the format held
       in ``CTRL`` when the add takes place, and a write is applied only to
       an empty tile.
   * - a ``TABLE_BASE`` or ``CLUSTER_ID`` write while requests are being
       made
     - Allowed. A request uses the ``TABLE_BASE`` held when its miss is
       decoded and the ``CLUSTER_ID`` held when its flit is formed, so which
       requests see the new value is free. The two halves of
       ``TABLE_BASE`` are separate writes, and the testbench changes them
       only while the tile is empty.
   * - a response whose tag names an entry that is not waiting (stale or
       repeated)
     - Dropped in the tile. The scratchpad and the tracker are unchanged, the
       receive-buffer and response-buffer credits are returned, tile
       ``STATUS[0]`` is set and ``STALE_COUNT`` increments. An entry is
       waiting from the cycle after the lookup that allocates it (cycle
       a + 3 for an index accepted in cycle a that does not wait) until its
       response is in the tile's response register, and is free from the
       next cycle. A repeat that arrives later is dropped unless a miss has
       allocated the entry again in the meantime. A repeated response that
       arrives after its entry has been allocated again cannot be told apart
       from the new row, which is why the mesh must deliver exactly once.
   * - requests from several tiles for the mesh ports
     - Any tile's request can leave by any port with a credit. Tiles are
       served round robin. A tile's request at the head of its queue is
       granted a port within 8 cycles in which some port has a credit, and
       its flit is on ``meshP_req_flit`` two cycles after the grant. Without
       contention a request that is valid on the tile's ``req_valid`` in
       cycle c is on the mesh pin in cycle c + 3. The order of requests
       across ports and tiles is free.
   * - responses from several ports for one tile
     - A tile takes at most one response a cycle, and only with a response
       credit. Each port can offer any response that it holds, not only the
       oldest, so a port blocked on a busy tile serves another tile. Of the
       responses that one port holds for one tile, the oldest leaves first.
       Otherwise the order in which responses reach a tile, and in which one
       port's responses leave it, is free. Each is delivered exactly once.
   * - register access during a core reset alone
     - The access completes. A read returns the register's reset value (0,
       and the constant for ``ID``) and a write is dropped. An access that
       spans an edge of ``rst_n`` reads either the register's value or its
       reset value, and a write either lands or is dropped. It never lands
       twice.
   * - register access during a cfg reset
     - ``reg_ack`` falls with ``cfg_rst_n``. A write in progress lands at
       most once, with the address and data that were presented, or not at
       all. No register is written that was not addressed.
   * - both resets together
     - Both sets of rules apply. The two releases can come in either order.

Format and arithmetic rules
---------------------------

Each add computes ``slot + row`` in every lane (FP32) or element (BF16) and
writes the result back. The rules are IEEE 754 addition with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - FP32 (``CTRL[0]`` = 0)
     - BF16 (``CTRL[0]`` = 1)
   * - rounding
     - to nearest, ties to even, 24-bit significand
     - to nearest, ties to even, 8-bit significand
   * - subnormal input (exponent 0, fraction not 0)
     - taken as zero of the same sign
     - taken as zero of the same sign
   * - result below 2\ :sup:`−126` in magnitude, not zero
     - zero with the sign of the result
     - zero with the sign of the result
   * - x + (−x), both finite
     - +0
     - +0
   * - (+0) + (−0)
     - +0
     - +0
   * - (−0) + (−0)
     - −0
     - −0
   * - rounded result beyond the largest finite value
     - infinity of the result's sign (0x7F80_0000, 0xFF80_0000)
     - infinity of the result's sign (0x7F80, 0xFF80)
   * - infinity + finite, or infinity + infinity of the same sign
     - that infinity
     - that infinity
   * - (+inf) + (−inf)
     - 0x7FC0_0000
     - 0x7FC0
   * - any NaN input
     - 0x7FC0_0000
     - 0x7FC0

A sum below 2\ :sup:`−126` is always exact before the flush, because both
inputs are normal or zero, so there is no rounding case at the underflow
threshold. The two BF16 elements of a lane are independent.

Examples:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - format
     - slot
     - row
     - result
     - note
   * - FP32
     - 0x3F80_0000
     - 0x3F80_0000
     - 0x4000_0000
     - 1 + 1 = 2
   * - FP32
     - 0x0000_0001
     - 0x3F80_0000
     - 0x3F80_0000
     - subnormal taken as zero
   * - FP32
     - 0x0080_0001
     - 0x8080_0000
     - 0x0000_0000
     - exact result 2\ :sup:`−149` flushed
   * - FP32
     - 0x8080_0001
     - 0x0080_0000
     - 0x8000_0000
     - exact result −2\ :sup:`−149` flushed to −0
   * - FP32
     - 0x7F7F_FFFF
     - 0x7F7F_FFFF
     - 0x7F80_0000
     - overflow
   * - FP32
     - 0xFFC1_2345
     - 0x3F80_0000
     - 0x7FC0_0000
     - NaN input
   * - BF16
     - 0x3F80
     - 0x3F80
     - 0x4000
     - 1 + 1 = 2
   * - BF16
     - 0x3F80
     - 0x3B80
     - 0x3F80
     - 1 + 2\ :sup:`−8` is a tie, rounded to even

Registers
---------

Registers are reached over the register port and are 32 bits wide. They live
in the ``clk`` domain and reset with ``rst_n``. Every register resets to 0
except ``ID``. ``cfg_rst_n`` resets only the register port's handshake.
Unmapped addresses read 0 and ignore writes, and so do the unused bits of a
register. Writes to read-only registers are ignored. A RW1C bit is cleared by
writing 1 to it, and an event in the same cycle as the clear wins, leaving
the bit set. Counters wrap at 2\ :sup:`32`.

.. list-table:: Cluster registers (0x000 to 0x0FF)
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - constant 0x65D0_0100
   * - 0x004
     - ``CLUSTER_ID``
     - RW
     - [15:0] source cluster id placed in every request flit
   * - 0x008
     - ``STATUS``
     - RW1C
     - sticky events of the top: [3:0] bit P set when a response flit
       arrived at port P's full receive buffer and was dropped; [7:4] bit
       4+P set when a request credit arrived on port P with its counter
       already at ``MESH_REQ_CREDITS``
   * - 0x00C
     - ``SCRATCH``
     - RW
     - no function
   * - 0x010 + 4P
     - ``PORT_REQ_COUNT``\ P
     - RO
     - request flits sent on port P
   * - 0x020 + 4P
     - ``PORT_RSP_COUNT``\ P
     - RO
     - response flits taken on port P, stale ones included

Tile T's registers sit at 0x100·(T+1) plus the offset below, so tile 0 at
0x100 to 0x1FF and tile 7 at 0x800 to 0x8FF. Addresses 0x900 to 0xFFF are
unmapped.

.. list-table:: Tile registers (offset within the tile's window)
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - access
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - [0] format, 0 FP32 and 1 BF16; a write is applied only when the tile
       is empty, otherwise refused with ``CTRL`` unchanged and ``STATUS[1]``
       set
   * - 0x04
     - ``STATUS``
     - RW1C
     - [0] stale response dropped; [1] format write refused
   * - 0x08
     - ``TABLE_BASE_LO``
     - RW
     - table base address [31:0]
   * - 0x0C
     - ``TABLE_BASE_HI``
     - RW
     - table base address [63:32]
   * - 0x10
     - ``INDEX_COUNT``
     - RO
     - indices accepted
   * - 0x14
     - ``REQUEST_COUNT``
     - RO
     - request flits issued by the tile
   * - 0x18
     - ``RESPONSE_COUNT``
     - RO
     - responses received by the tile, stale ones included
   * - 0x1C
     - ``STALE_COUNT``
     - RO
     - responses dropped as stale
   * - 0x20
     - ``RETIRE_COUNT``
     - RO
     - indices retired
   * - 0x24
     - ``OCCUPANCY``
     - RO
     - [5:0] tracker entries in use (0 to 32); an entry is free from its
       index's retirement, so the register can read 0 while the last
       retired adds are still being written

A counter read while traffic runs gives its value at some cycle of the
transfer. In a quiet tile, ``REQUEST_COUNT`` = ``RESPONSE_COUNT`` −
``STALE_COUNT`` and ``INDEX_COUNT`` = ``RETIRE_COUNT``.

Register port handshake
-----------------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. They stay stable while ``reg_req`` is high.
2. The cluster performs the access in the ``clk`` domain and raises
   ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack``
   is high.
3. The requester lowers ``reg_req``.
4. The cluster lowers ``reg_ack``. The requester raises ``reg_req`` for the
   next access only after ``reg_ack`` is low.

Each edge of ``reg_ack`` follows the matching edge of ``reg_req`` by at most
``REG_ACK_MAX`` ``cfg_clk`` cycles outside reset, and the testbench must not
assume a fixed count. A write is performed exactly once per handshake.

During a core reset alone the handshake keeps working, with the outcomes in
the table above. A cfg reset aborts a handshake in progress: ``reg_ack`` falls
asynchronously with ``cfg_rst_n`` and stays low until the register port has
left reset. The requester must hold ``reg_req`` low while ``cfg_rst_n`` is
low. A ``reg_req`` raised in the first ``cfg_clk`` cycle after the release is
served once the port has left reset, within ``REG_ACK_MAX`` cycles plus the
two-cycle reset synchronizer.

Resets at the ports
-------------------

The minimum lengths are derived in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - port group
     - ``rst_n`` low alone
     - ``cfg_rst_n`` low alone
     - both low
   * - mesh ports
     - ``req_valid`` and ``rsp_credit`` low (asynchronously from the fall);
       credits and arrivals ignored, the router port discards its responses
     - unaffected
     - as ``rst_n`` alone
   * - core side
     - ``idx_ready``, ``spm_ready``, ``done_valid`` and ``spm_rvalid`` low
       (asynchronously), ``done_last`` not defined; inputs ignored; all held
       indices lost without retirement
     - unaffected
     - as ``rst_n`` alone
   * - register port
     - handshake works; reads give reset values, writes are dropped
     - ``reg_ack`` low, ``reg_req`` ignored
     - ``reg_ack`` low, ``reg_req`` ignored
   * - registers
     - all set to their reset values
     - unchanged
     - all set to their reset values
   * - scratchpad contents
     - not defined after the reset, including the adds of indices that
       retired just before it
     - unchanged; every add of a retired index is written
     - not defined after the reset

When ``rst_n`` rises, the cluster leaves reset within ``RST_EXIT_MAX``
cycles. Every mesh request counter then holds ``MESH_REQ_CREDITS`` and the
router holds ``RX_DEPTH`` response credits for every port. An index or
scratchpad access offered in the first cycle after the rise is accepted once
``coreT_idx_ready`` or ``coreT_spm_ready`` rises, within ``RST_EXIT_MAX``
cycles, and is processed normally. No port accepts a transfer before its
logic has left reset.

Ports of gsd_tile
-----------------

The tile is hardened once and placed eight times. Its core-side ports are the
cluster's ``coreT_*`` ports without the tile number (``core_idx_valid`` and so
on) and behave as above. Every signal between the tile and the top is
registered on both sides. The handshake outputs ``core_idx_ready``,
``core_done_valid``, ``core_spm_ready``, ``core_spm_rvalid``, ``req_valid``,
``rsp_credit`` and ``csr_rvalid`` are ANDed with the ``rst_n`` input, so they
fall asynchronously with it. Every control flop resets synchronously from a
registered copy of ``rst_n``. Data registers whose every read is qualified
by such a flop need no reset (the specification, section Resets).

.. list-table:: Ports of gsd_tile other than the core side
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - behaviour (all on ``clk``)
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - from the top's per-tile reset flop, asserted asynchronously, released
       synchronously, low at least ``RST_N_MIN`` cycles
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as the cluster's
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 4T to 4T+3 of the cluster; ``scan_out`` tied to 0 in the RTL
   * - ``req_valid``
     - out
     - 1
     - request to the top, registered; sent only with a credit
   * - ``req_addr``
     - out
     - 64
     - byte address, ``TABLE_BASE + (row << 5)``
   * - ``req_entry``
     - out
     - 5
     - coalescer entry; the top adds the tile number to form the tag
   * - ``req_credit``
     - in
     - 1
     - one pulse per freed slot of the top's request queue for this tile;
       the tile starts with ``REQ_CREDITS`` credits
   * - ``rsp_valid``
     - in
     - 1
     - response from the top's crossbar tap; sent only with a credit
   * - ``rsp_entry``
     - in
     - 5
     - ``tag[4:0]`` of the response
   * - ``rsp_data``
     - in
     - 256
     - the row
   * - ``rsp_credit``
     - out
     - 1
     - one pulse per freed response-buffer entry, stale drops included, at
       most one a cycle (a stale drop and a release in the same cycle give
       pulses in two cycles); the top starts with ``RSP_DEPTH`` credits
   * - ``csr_valid``
     - in
     - 1
     - one-cycle register request from the top. A write takes effect, and
       a ``CTRL`` write is judged against an empty tile, in the cycle after
       ``csr_valid``.
   * - ``csr_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``csr_addr``
     - in
     - 6
     - word address within the tile's window (byte offset >> 2)
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_rvalid``
     - out
     - 1
     - one-cycle answer to every request, read or write,
       ``CSR_LATENCY`` cycles after ``csr_valid`` (``csr_rdata`` is 0 after
       a write)
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid with ``csr_rvalid`` after a read

The top sends a new register request to a tile only after the answer to the
previous one. The tile takes ``csr_valid`` from the 3rd cycle after its
``rst_n`` rises, and the top sends none earlier. While the tile is in reset
``csr_rvalid`` stays low, and the top answers the register port itself with
the reset value.
