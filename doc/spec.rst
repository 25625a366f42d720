Specification of the gather-scatter DMA cluster
===============================================

The cluster turns eight index streams into row fetches over the mesh and
adds the returned rows into per-tile scratchpads. It serves one group of
eight compute cores of the graph-neural-network accelerator, and the chip
carries sixteen of them. It is built in ASAP7 for a 909 ps core clock (1.1
GHz at SS, 0.63 V, 100 C) as two levels: eight copies of one hardened tile,
``gsd_tile`` (instances ``u_tile0`` to ``u_tile7``), and the top,
``gsd_cluster``, which holds the four mesh ports, the 4x8 response crossbar,
the 8x4 request arbiter and the register port.

The RTL is frozen at commit e00bf5d. A later change needs a reason from a
report, a review or a failing test, and is named with it in the run records.
The outline of the top (564.948 × 327.780 µm) and the tile's side (129.06 µm)
are fixed with it (section Floorplan). Commits 5933b16 and 0caa0b1 are such
changes. They free a tracker entry and a coalescer entry earlier, because
sign-off run 087 missed the half-duplicate goal (section Throughput), and
they touch only the tile's RTL. Commit b5c1db6 is another. It takes one
cycle out of the RMW unit, because the RTL wrote a response into the
scratchpad 13 cycles after the mesh pin, one more than the requirements
allow (section Pipeline). Commit 2f17025 changes only the
top's register port, which read the asynchronous core reset as data in
several flops at once and ignored no address bits in a read's reset value
(section Register port).

What is seen at the ports and registers, with every format, credit count and
ordering rule, is defined in the interface document. This document explains
how the design meets it and derives the main sizes and margins. Cell counts
are those of the first synthesis unless a commit is named. The floorplan
figures are those of the placed tile and the top (runs 004, 012, 013 and
049). Every layout and sign-off figure in this document comes from runs made
before commits 5933b16, 0caa0b1, b5c1db6 and 2f17025.

Function and data flow
----------------------

Each core sends a stream of 64-bit index words to its tile, one a cycle. An
index names a source row (32 bits, counted in 32-byte segments), a
destination slot in the tile's scratchpad (5 bits) and a last flag. For every
index the tile fetches the row from a table in memory and adds it, as eight
FP32 values or sixteen BF16 values, into the slot.

An index goes through the tile and the top as follows.

1. The index input registers the word, decodes it and passes it to the
   lookup register. While the lookup stalls, words wait in a three-entry
   skid buffer.
2. In the lookup register the index takes the next of 32 tracker entries,
   which keeps the slot and the last flag. The coalescer picks one of four
   banks from an XOR fold of the row bits and compares the row against that
   bank's eight entries. On a hit the tracker entry is added to the entry's
   waiter mask. On a miss a free entry is allocated in the same cycle and a
   request is sent to the top. A full bank, a full tracker or a miss without
   a request credit holds the index port off.
3. The top queues the request and the 8x4 arbiter sends it out of any mesh
   port that has a credit, as a 128-bit flit with the address ``TABLE_BASE +
   (row << 5)``, an 8-bit tag (tile and entry) and the number of the port.
4. The mesh returns the 256-bit row on the same port, with the tag, in any
   order. The top's crossbar steers it by the tag to its tile.
5. The tile keeps the row in its response buffer, together with the entry's
   waiter mask, and the coalescer entry is free again. The fan-out unit walks
   the waiters, one a cycle. Each waiter becomes one read-modify-write of its
   slot: scratchpad read, add in the lanes over two cycles, write.
6. When the RMW unit takes a waiter's operation, the tracker entry is marked
   done. The operation carries its own slot and row from there and is
   written five cycles later. The tracker retires entries in index order and
   reports each retirement to the core with ``coreT_done_valid``, so an index
   retires before its add is in the scratchpad. The scratchpad port and the
   format register therefore wait until the RMW unit has written its last add
   (section Core-side ports).

Once an entry's response has arrived it stops matching, so a later index for
the same row allocates again. A response whose entry is not waiting is
dropped, its credits are returned and the event is counted.

For example, a core sends indices (row 0x40, slot 3), (row 0x40, slot 9),
(row 0x41, slot 3). The first allocates coalescer entry e and sends one
request. The second hits e and joins its waiter mask. The third misses and
sends a second request. When row 0x40 returns, fan-out issues the adds into
slots 3 and 9. Whichever of the two rows arrives first is added into slot 3
first, because the order of adds into a slot is free. The three retirements
still come in index order.

Throughput
----------

At ``LANES`` = 8 a tile reduces one 32-byte segment a cycle, so the cluster
peak is

   8 tiles × 32 B × 1.1 GHz = 281.6 GB/s.

The mesh brings at most one 32-byte row a cycle on each of four ports, four
segments a cycle (140.8 GB/s). To keep eight tiles busy, each fetched row
must serve two indices on average, so at least half of the indices must be
duplicates (coalescer hits). The locked goal of 280 GB/s is 99.4% of the peak.
The figure is measured in a steady-state window that leaves out fill and
drain (below), so inside that window the tiles may lose at most 0.6% of their
cycles, to full banks, a full tracker or idle mesh ports. With 4 lanes the
peak would be 140.8 GB/s, which is why ``LANES`` stays at 8.

The peak also needs adds into more than one slot. Fan-out never issues one
slot in two consecutive cycles, because the window forwards sums only to
operations two to four cycles behind (section Read-modify-write and the
window). A stream whose consecutive adds all go to one slot therefore
retires at most one index every two cycles, so a tile gives 0.5 index a
cycle, 17.6 GB/s instead of 35.2 GB/s, and eight such tiles give 140.8 GB/s.
Fan-out fills the other cycles with waiters for other slots, so a stream
that mixes slots loses a cycle only when every buffered waiter is for the
slot just issued. The throughput runs use random slots. This is the
architecture's rule, not a shortfall of the RTL. At ``LANES`` = 4 a tile
takes an operation only every other cycle anyway, so a one-slot stream costs
it nothing more.

The testbench measures three figures. The expected figures come from the
cycle model of the request and response paths (``model/xbar_model.py``,
three seeds of 20,000 cycles with the first 3,000 left out, mesh 6 + 0 to 5
cycles), run with the stage timing of the RTL on commit 0caa0b1 (settings
``front`` = 2, ``front_extra`` = 0, ``rmw`` = 2, ``bank_release`` =
``"arrival"``). The table gives them beside the testbench's figures on that
commit, from the sign-off seeds in the simulator that sign-off uses.

.. list-table:: Throughput runs
   :header-rows: 1
   :widths: 18 38 16 14 14

   * - run
     - traffic
     - goal
     - cycle model
     - testbench, commit 0caa0b1
   * - workload (power virus)
     - all tiles offered an index every cycle, each row used by eight
       consecutive indices, random slots, random finite data in a narrow
       exponent band; one request per eight indices, so the mesh runs at a
       quarter of its bandwidth
     - ``FIGURE throughput_gbps`` at least 280 (locked)
     - 281.6 GB/s
     - 281.42 GB/s
   * - half duplicate
     - each row used by exactly two consecutive indices, responses on their
       requests' ports; four requests a cycle, so every mesh port is busy
       every cycle
     - ``FIGURE half_duplicate_gbps`` at least 280 (project goal)
     - 280.3 GB/s
     - 280.91 GB/s
   * - random-port stress
     - as the half-duplicate run, but the mesh returns each response on a
       random port
     - none
     - 257.1 GB/s
     - 256.63 GB/s

The model's three seeds lie within 0.6 GB/s of each other at half
duplicates and within 1.5 GB/s with random ports, and the testbench lands
within 0.7 GB/s of the model. We therefore expect the workload run above
280, the half-duplicate run between 276 GB/s and the peak and the random-port
run between 253 and 261 GB/s, the model's figures with about 1.5% either
way. Because a figure divides by 0.909 ns rather than 1/1.1 GHz, the peak
reads 8 × 32 / 0.909 = 281.63 GB/s.

A figure is 32 bytes times the retirements of all tiles inside the
steady-state window, divided by the window's length in cycles times 0.909
ns. The window opens once every tile has retired 256 indices of its stream
and closes when the first tile has retired all but its last 256, so fill and
drain are left out. It must be at least 1,000 cycles long, and the workload
run's 2,560 indices a tile give about 2,050. The testbench prints the
window's start and end with the figure.

A figure is one run at one seed. The seed draws the rows, the slots and the
round trips of the testbench's mesh, so single runs spread around a mean.
Sign-off makes each rate run once, at its own seed (1 for the workload, 2
for half duplicates, 3 for random ports). Run 119 made each of them at
seeds 1 to 100 on the RTL of commit 2f17025 (``scripts/throughput_seeds.py``).

.. list-table:: Rate runs over seeds 1 to 100, run 119 (GB/s)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - mean
     - lowest
     - highest
     - runs below 280
   * - workload
     - 281.45
     - 281.35
     - 281.56
     - 0
   * - half duplicate
     - 280.52
     - 278.49
     - 281.16
     - 12
   * - random-port stress
     - 257.71
     - 251.84
     - 263.92
     - all

The half-duplicate goal and the random-port expectation are judged on the
mean of these 100 seeds. Single runs lie within 0.05% of the mean in the
workload run, 0.7% at half duplicates and 2.4% with random ports. So the
half-duplicate goal is met by the mean and by sign-off's run, while 12 of
the 100 single runs lie below 280 GB/s, the lowest by 0.5%. The testbench's
window for one random-port run (253 to 261 GB/s) holds the mean, and 7 of
the 100 single runs lie outside it.

The half-duplicate goal
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run 087 measured 271.14 GB/s at half duplicates, below the goal,
while the workload run kept 281.44 GB/s. The limit was the tracker. A tile
that retires r indices a cycle holds r × T entries on average, where T is
the time an entry is held.

* At 280 GB/s, r = 280 / 281.6 = 0.994, so T must stay below 32 / 0.994 =
  32.2 cycles on average.
* An entry was then held 18 + L cycles without contention, which is 26.5
  cycles at the testbench's mean L of 8.5 and 29 for its slowest response
  (L = 11).
* The measured 271.14 GB/s is r = 0.963. The tracker was full, so T = 32 /
  0.963 = 33.2 cycles on average, about 7 cycles above the uncontended 26.5.

The 7 cycles are queueing. At half duplicates every mesh port is busy every
cycle, so responses wait in the receive buffers, for the tile's response
credits and behind the other waiter of their row in the fan-out. Entries
retire in order, so each entry waits for the slowest response in flight
rather than its own. In the model each cycle of hold cost about 2 to 3 GB/s
(276.9 GB/s at 16 + L, 274.9 at 17 + L and 271.6 at 18 + L), and the model
reached the goal only with 38 entries. The two cycles that the band takes
(sections Response crossbar and Request arbiter) cannot be saved, and the
tracker keeps the 32 entries of the requirements, so the hold had to be cut
inside the tile. Two changes did that.

The first (commit 5933b16) marks a tracker entry done when the RMW unit takes
its operation instead of when the add is written. From that cycle the
operation carries its own slot and row, so the entry holds nothing that the
add still needs. The entry is now held 12 + L cycles (section Tracker round
trip). The tile's empty condition already contained the RMW unit's busy
flag, so the scratchpad port and the format register still wait for the last
write (section Core-side ports). The cycle model predicted 280.1 GB/s at half
duplicates, and the testbench measured 277.90 GB/s.

In the testbench's steady-state window tile 0 then lost 22 of 2,061 cycles
at the lookup, 16 of them to a full coalescer bank and 6 to a full tracker.
A coalescer entry was held from its miss until one cycle after the last
waiter of its row had issued, although it stops matching and hands its
waiter mask to the response buffer when its response is taken. The second
change (commit 0caa0b1) frees it in that cycle (section Coalescer). The model
predicted little from it, 280.3 GB/s, because its banks are picked at random
and stall about a quarter as often as the testbench's (0.19% of cycles
against 0.78% for tile 0). The testbench measures 280.91 GB/s.

.. list-table:: Half-duplicate changes (GB/s)
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - tile
     - model, workload
     - model, half duplicate
     - model, random port
     - testbench, workload
     - testbench, half duplicate
     - testbench, random port
   * - entry done at the write, coalescer entry freed after its last waiter
       (hold 18 + L, model ``rmw`` = 8)
     - 281.6
     - 271.6
     - 247.8
     - 281.44
     - 271.14
     - 247.02
   * - entry done when the RMW unit takes the operation, commit 5933b16
       (hold 12 + L, ``rmw`` = 2)
     - 281.6
     - 280.1
     - 257.1
     - 281.42
     - 277.90
     - 254.40
   * - coalescer entry also freed when its response is taken, commit
       0caa0b1 (``bank_release`` = ``"arrival"``)
     - 281.6
     - 280.3
     - 257.1
     - 281.42
     - 280.91
     - 256.63

The half-duplicate run now passes its goal by 0.3% at sign-off's seed and
by 0.2% in the mean of 100 seeds (section Throughput). It has no margin for a
slower mesh, though, because the model gives 279.7 GB/s when the
testbench's mesh spreads its round trips one cycle wider (section Tracker
round trip).

The top alone is not the limit. With a tile that never limits, the model
gives 281.6 GB/s at half duplicates and 275.2 with random ports. That needs
every port to deliver in every cycle. A first-in first-out receive buffer
would lose a cycle whenever two ports hold responses for the same tile at
their heads: with random tiles at four heads only 8 × (1 − (7/8)\ :sup:`4`)
= 3.3 responses move a cycle, about 233 GB/s. So each port offers any
response it holds, not only its oldest, and the crossbar matches ports to
free tiles (section Response crossbar).

Units
-----

The first synthesis (SS corner, without scan) replaces the plan's
estimates. The tile's two halves were synthesized on their own: the
control came to 21,290 cells and the datapath (RMW unit, lanes and
scratchpad) to 36,603. The top was synthesized with the tiles as black
boxes.

.. list-table:: Units and their size
   :header-rows: 1
   :widths: 7 16 47 14 16

   * - level
     - unit
     - content
     - plan
     - first synthesis
   * - tile
     - index input
     - input registers, skid buffer, decode, ready interlock
     - 300
     - 1,100
   * - tile
     - coalescer
     - 4 banks of 8 entries (row, waiter mask, state), compare and allocate
       in one cycle
     - 4,500
     - 8,200
   * - tile
     - tracker
     - 32 entries (slot, last flag, done), in-order retire
     - 1,200
     - 1,200
   * - tile
     - request and response
     - request register and credits, 6-entry response buffer with waiter
       masks
     - 2,500
     - 6,800
   * - tile
     - fan-out and RMW
     - waiter select, in-flight window, forward multiplexer, pipeline
       registers
     - 3,000
     - 7,500
   * - tile
     - lanes
     - 8 FP32 or paired BF16 adders, two stages
     - 12,000
     - 19,400
   * - tile
     - scratchpad
     - 32 rows of 256 bits in flops, one clock gate for each 64-bit word of
       a row (128), two-cycle read, behind an SRAM-style wrapper
     - 12,500
     - 12,400
   * - tile
     - registers
     - control, status, counters, register bus
     - 1,000
     - 1,300
   * - top
     - mesh receive
     - 4 ports: receive register, receive buffer of ``RX_DEPTH`` = 8 flits
       with any-entry read-out, credit return
     - 9,000
     - 18,200
   * - top
     - mesh transmit
     - 4 ports: transmit register, credit counter
     - 1,500
     - 1,700
   * - top
     - response crossbar
     - 4x8, port-to-tile match, response credits, one tap per tile
     - 8,000
     - 9,900
   * - top
     - request arbiter
     - 8x4, request queue of 4 per tile, any tile to any port with a credit,
       round robin
     - 5,000
     - 5,700
   * - top
     - register port
     - four-phase port on ``cfg_clk``, handshake crossing, cluster
       registers, tile register bus
     - 3,000
     - 2,800

A tile comes to about 57,900 cells against the plan's 37,000, and the top
to about 38,600 without scan (38,587 cells with 15,658 flops and 76 clock
gates) against the plan's 26,500 (the requirements estimated 25,000). The
top's units in the table are from a later synthesis of the top (run 005),
38,416 cells in all. Its rows are rounded to hundreds. Exactly they add up
to 38,345, and 63 more cells of glue and reset synchronizers belong to no
unit. The record of that synthesis does not place the remaining 8 cells.

Most of the tile's growth is in the lanes (about 2,400 cells each for a
two-stage adder with flushing and NaN handling), in the response buffer,
which holds six rows with their waiter masks and lets any waiter be
selected, and in the coalescer's waiter masks. The top's growth is the
receive buffers: 8 flits a port with any-entry read-out hold 4 × 8 × 265 =
8,480 flops and an 8-to-1 read-out of 265 bits a port.

The response allocator and the request match were moved off the band's
length after the first placement of the top (sections Response crossbar and
Request arbiter), and the core reset is registered once more beside each
unit (section Resets). The top then comes to about 40,100 cells (40,102 in
a synthesis of commit 35e6052, tiles as black boxes).

.. list-table:: Top units on commit 35e6052
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - change
     - cells
   * - mesh receive
     - per-tile flit thresholds for the allocator, oldest flit of each tile
       kept in flops, pick register
     - 18,280 (4 × 4,570)
   * - mesh transmit
     - credit counter moved into the arbiter, credit input register kept
     - 1,584 (4 × 396)
   * - response crossbar
     - allocator registers at the band's centre, tap select from the
       allocator
     - 10,640
   * - request arbiter
     - registered match (grant register), mesh request credit counters
     - 6,637
   * - register port
     - unchanged
     - 2,800

The rows add up to 39,941 of the 40,102 cells. The record of that synthesis
does not split the other 161 or so (the register port's row is rounded).
They include the top's reset synchronizers and the units' reset registers,
which belong to no unit.

Commits 5933b16 and 0caa0b1 take 104 registers out of the tile: the RMW
unit's entry and last-flag stages, the response buffer's coalescer-entry
fields and release register, and the coalescer's second state bit. A
synthesis of commit 0caa0b1 gives 58,752 cells, 16,902 of them registers, on
9,169 µm², against 58,443 cells, 17,006 registers and 9,184 µm² for commit
9d26282 just before. The area falls by 0.2%, and the cell count rises by
309, mostly in the fan-out and the lanes, whose logic did not change.
Commit b5c1db6 removes ten more flops of the RTL, the RMW unit's first
control stage (valid, slot, half and buffer select). No synthesis of it is
given here.

``LANES`` stays at 8. Only 8 lanes reach the throughput goal (4 lanes give
140.8 GB/s), and the requirements let an off estimate correct the planned
size rather than the function. Both levels stay under their locked cell
ceilings of 74,000 and 50,000, which are twice the plan's estimates, and
under the 110,000 cells that sign-off handles in one level. The floorplan
below is derived from these counts and from the placed tile.

Pipeline
--------

A response flit reaches its scratchpad write in exactly 12 cycles without
contention, counted from the cycle it is valid on the mesh pin (cycle 0).
That is the limit set by the requirements. The scratchpad returns read data
two cycles after the request, and the add takes two cycles, so the
read-modify-write hazard window cannot be stretched by adding stages. The
table gives the stages of the RTL on commit b5c1db6, checked in a
simulation of the cluster with one index.

.. list-table:: Response pipeline
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 1
     - mesh receive register at the west or east edge; the port's flit
       thresholds for each tile leave its count flops
   * - 2
     - port-to-tile match at the band's centre, from the thresholds
       registered there
   * - 3
     - receive buffer read onto the band bus
   * - 4
     - crossbar tap register below or above the destination tile
   * - 5
     - tile response register
   * - 6
     - response buffer and fan-out select, operation registered in the
       fan-out's op register
   * - 7
     - operation taken by the RMW unit, tracker entry marked done, slot into
       the scratchpad's read address register
   * - 8
     - scratchpad array read, window compare
   * - 9
     - read data, forward select into the operand register
   * - 10
     - add, first stage
   * - 11
     - add, second stage, sum register
   * - 12
     - scratchpad write

Every signal between a tile and the top is registered on both sides, which
is why cycles 4 and 5 are separate. The plan kept cycle 12 spare for a wire
stage. The match at the centre now takes it (section Response crossbar), so
no cycle is left for a repeater register on the band bus, and the buses are
buffered instead.

From commit 35e6052 until commit b5c1db6 the RTL took 13 cycles, although
this section gave 12. The RMW unit registered the operation that it took
from the fan-out once more before it sent the slot to the scratchpad, so
the op register and that control register stood in series with nothing
between them, and every later stage came a cycle late. Commit b5c1db6
sends the slot of the operation to the address register in the cycle the
operation is taken. The forward distances and the retirement timing did not
change, and the write and the end of the busy flag each moved one cycle
earlier.

Tracker round trip
------------------

A tracker entry is taken when the index reaches the lookup register and is
free again once the index has retired. With 32 entries a tile takes one
index a cycle only while an entry is held at most 32 cycles. We call L the
mesh round trip outside the cluster: the number of cycles from the cycle a
request flit is valid at ``meshP_req_flit`` to the cycle its response is
valid at ``meshP_rsp_valid``.

The timing below was measured in a simulation of the cluster's RTL on
commit b5c1db6, with one index and a mesh that answers after a fixed L.
Cycle a is the cycle in which the index is accepted at the tile's core pins.

.. list-table:: Life of an index without contention
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - event
   * - a
     - index accepted at the core pins
   * - a + 2
     - lookup, coalescer allocation, tracker entry taken
   * - a + 3
     - ``req_valid`` at the tile pin
   * - a + 4
     - request in the top's queue slot, matched to a port at the centre
   * - a + 5
     - granted request crosses the band into the transmit register
   * - a + 6
     - request flit on the mesh pin
   * - a + 6 + L
     - response on the mesh pin
   * - p = a + 10 + L
     - ``rsp_valid`` at the tile pin (receive register, match, band bus,
       tap register)
   * - p + 1
     - tile response register, waiter mask copied into the response buffer
       (the coalescer entry is free from p + 2)
   * - p + 2
     - fan-out select
   * - p + 3
     - operation taken by the RMW unit from the fan-out's op register, its
       slot sent to the scratchpad's address register, tracker entry marked
       done (it retires in the same cycle if it is the oldest)
   * - p + 4
     - ``coreT_done_valid`` at the pin, entry free for the next lookup, RMW
       unit busy from this cycle
   * - p + 8
     - scratchpad write, the last cycle in which the RMW unit is busy
   * - p + 9
     - tile empty if it holds nothing else

So an index retires 14 + L cycles after its acceptance, and its tracker
entry is held 12 + L cycles, from a + 2 to p + 4. The first two cycles
(input register, decode into the lookup register) hold no entry. The plan
allowed 21 + L from acceptance. The tile itself loses no cycle: the request
leaves the lookup register directly, and the operation marks its entry done
and retires it in the cycle the RMW unit takes it. The top takes one cycle
for the registered request match and one for the response match at the
centre, because neither match can reach both ends of the band in one cycle
(sections Response crossbar and Request arbiter). The add is written four
cycles after the retirement is seen at the pin (five before commit
b5c1db6). Until commit 5933b16 the write marked the entry done, and the
entry was held 18 + L cycles (16 + L before commit 35e6052).

One index a cycle therefore needs 12 + L ≤ 32 for the slowest response,
that is L ≤ 20 without contention. Queueing adds to the hold, and so does
the spread of the round trip. Entries retire in order, so an entry stays
until every slower response ahead of it has come back, and a mesh whose
round trips vary costs more than one that always takes its slowest time.
The figures below come from ``python3 model/xbar_model.py --latency``,
which runs the cycle model with the RTL's timing (three seeds of 20,000
cycles) at round trips drawn evenly from a range, at fixed round trips and
at two round trips taken half the time each.

.. list-table:: Mesh round trip in the cycle model (GB/s)
   :header-rows: 1
   :widths: 50 25 25

   * - round trip L in cycles
     - workload
     - half duplicate
   * - 6 to 11, even (the testbench's mesh)
     - 281.6
     - 280.3
   * - 6 to 12, even
     - 281.6
     - 279.7
   * - 6 to 14, even
     - 281.6
     - 276.7
   * - 6 to 16, even
     - 281.6
     - 271.7
   * - 6 to 19, even
     - 281.3
     - 261.2
   * - 6 to 20, even
     - 280.1
     - 257.5
   * - 6 to 21, even
     - 277.9
     - 253.6
   * - 4 to 11, even
     - 281.6
     - 279.3
   * - 1 to 11, even
     - 281.6
     - 277.3
   * - 6 or 11, half each
     - 281.6
     - 279.1
   * - 1 to 19, even
     - 281.4
     - 260.1
   * - 1 or 19, half each
     - 281.2
     - 249.5
   * - fixed 11
     - 281.6
     - 281.6
   * - fixed 12
     - 281.6
     - 281.5
   * - fixed 14
     - 281.6
     - 281.4
   * - fixed 18
     - 281.4
     - 280.5
   * - fixed 19
     - 280.5
     - 277.7
   * - fixed 20
     - 277.0
     - 273.3

The workload run, whose mesh is at a quarter load, depends only on the
slowest response. With a slowest response of 19 cycles it keeps the locked
goal in every shape tried (fixed, spread evenly from 1 or from 6, half at 1
and half at 19), and with a fixed 20 it misses. Spread evenly from 6 it
still gives 280.1 GB/s up to 20, because few of its responses take the full
20 cycles.

The half-duplicate run is the tighter one, because its mesh is busy in
every cycle and responses queue, and it depends on the spread as well as on
the slowest response. In the model a fixed round trip keeps the goal up to
18 cycles. The RTL keeps it up to 16 (run 119, the half-duplicate run at
seeds 1 to 16 with ``+round_trip``): a mean of 281.24 GB/s at 12 cycles,
280.62 at 16 (lowest run 280.53), 280.00 at 17 with half the runs below 280,
279.39 at 18 and 276.13 at 19.
With the testbench's mesh, spread evenly over 6 to 11 cycles, it gives
280.3 GB/s, but one cycle more of spread (6 to 12) falls below the goal,
and so do wider spreads with the same slowest response of 11 cycles (279.3
GB/s from 4, 277.3 from 1, and 279.1 with half the responses at 6 and half
at 11). A bound on the slowest response alone therefore does not keep the
half-duplicate goal.

The integration notes give the chip both conditions. For the locked workload
goal every response must return within 19 cycles. For the half-duplicate
goal the round trips must be spread no more widely than by the testbench's
mesh (evenly over 6 to 11 cycles), the one spread at which that goal was
measured, or else be fixed at 16 cycles or less.

Above these bounds, with a fixed L, a tile runs at 32 / (12 + L) indices a
cycle, and the cluster gives 281.6 × 32 / (12 + L) GB/s. The cycle model
gives 250.2 GB/s in the workload run at L = 24 (250.3 by the formula), 214.5
at L = 30 (214.6) and 163.8 at L = 43 (163.8). At L = 20 the formula gives
the peak, and the model a little less (277.0 GB/s), because a tracker that
is exactly large enough leaves no room for a lost cycle.

The testbench's long-latency run uses the workload's traffic with L fixed at
30 and measures 214.51 GB/s on commit eceae4c. It measures the lifetime of a
lone index itself (14 + L cycles from acceptance to retirement), takes off
the 2 cycles before the index reaches the lookup register to get the hold of
12 + L, and checks its figure within 3% against 281.63 × 32 / (12 + L) =
214.57 GB/s. The run fails if the hold it measures no longer exceeds the
tracker at its L, since the formula would then only give the peak. Until
commit eceae4c the run used L = 20, where it measured 276.92 GB/s on commit
0caa0b1 against the capped peak.

Credits
-------

Each channel's initial credit count must cover its credit loop, the cycles
from sending a flit until the credit for its slot can be used again, at one
flit a cycle. The loops below follow from the registered boundaries.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - channel
     - loop
     - cycles
     - credits
   * - mesh request
     - match at the centre, credit taken (0), band crossing into the
       transmit register (1), flit on the pin (2), router buffer and credit
       return (router, 2 assumed, pulse on the pin in 4), credit input
       register (5), counter usable (6)
     - 6
     - 6
   * - mesh response
     - flit on the pin (0), receive register (1), match at the centre (2),
       buffer read (3), credit pulse on the pin (4), router's credit
       register, next flit on the pin (6)
     - 6
     - ``RX_DEPTH`` = 8
   * - tile request
     - tile request register, top queue slot and match, credit register,
       tile credit register
     - 4
     - 4
   * - tile response
     - match (0), buffer read onto the band bus (1), tap register and tile
       pin (2), tile response register (3), two waiter issues (4, 5),
       ``rsp_credit`` at the tile pin (6), top credit register (7)
     - 7 for two waiters
     - ``RSP_DEPTH`` = 6

The mesh request loop uses all 6 credits, so a router that returns a
request credit later than 2 cycles after the flit reaches it costs rate.
The testbench's router returns it after one cycle, and the arbiter's unit
bench sends 4.000 flits a cycle with every tile saturated.

Six receive-buffer entries cover the mesh response loop. The top holds
eight, because the crossbar match needs a choice of responses at each port
(section Response crossbar). With a tile that never limits, the cycle model
of commit 35e6052 gives 246.9 GB/s at half duplicates with 6 entries, 280.0
with 7 and 281.6 with 8, and 248.7, 268.7 and 275.2 GB/s with random ports.

The tile response channel is the tight one. At half duplicates a response
serves two waiters, and a tile takes one every two cycles on average, so a
7-cycle loop needs 3.5 credits on average. The planned 4 left no room for a
burst of responses for one tile. With them and the planned 21 + L hold the
model gave 249.8 GB/s at half duplicates, and the workload run reached only
278.7, below the locked goal. The response buffer therefore has 6 entries
(``RSP_DEPTH`` = 6) and the top starts with 6 response credits a tile. The
loop is 7 cycles for a response with two waiters and one cycle longer for
each further waiter, which the workload's eight waiters a row can afford,
because its responses come one every eight cycles.

Coalescer
---------

The coalescer has 4 banks of 8 entries. Each entry holds the row (32 bits),
the waiter mask (32 bits, one per tracker entry) and one of two states.

* Free: available for allocation.
* Waiting: from the cycle after the lookup whose miss allocates it (a + 3 in
  section Tracker round trip) through the cycle in which its response is in
  the tile's response register (p + 1). It matches lookups in all of these
  cycles but the last.

An allocation writes the row and loads the waiter mask with exactly the new
waiter's bit. A Free entry still holds the mask that it handed over, so an
allocation that added the new bit to it would issue the old waiters again
with the new row. The RTL loads the first free entry of a bank in this way
whenever the bank is looked up, and only the state depends on the compare.

An entry stops matching in the cycle its response is in the tile's response
register. At the end of that cycle its waiter mask is copied into a
response-buffer entry, which keeps it with the row, and the coalescer entry
becomes Free. A miss in its bank can allocate it again from the next cycle.
An index looked up in the response-register cycle misses, allocates another
entry and fetches the row again, so a waiter is never lost. Before commit
0caa0b1 the entry stayed allocated until one cycle after the last waiter of
its row had issued, which held bank entries for no purpose (section
Throughput).

A response-buffer entry is freed in the cycle after its last waiter issues
its add, and its ``rsp_credit`` pulse leaves the tile in that cycle. A miss
is accepted only while the tile holds a request credit, because the request
leaves in the cycle after the lookup, and otherwise the index port is held
off. A hit needs no credit.

A response is taken only by a Waiting entry, and one whose entry is Free is
stale and is dropped. The check reads the state before the same cycle's
allocation, so a stale tag that meets the allocation of its own entry is
dropped, and one that comes a cycle later is taken.

A dropped response returns its response credit as a released buffer entry
does. The tile sends at most one ``rsp_credit`` pulse a cycle and keeps a
count of the credits it owes. A release sends its pulse in the next cycle,
and a drop adds one to the count, which is paid out one pulse in each later
cycle without a release. So a stale drop and a release in the same cycle
give pulses in the next two cycles if nothing else is released.

The stale drop is a fault detector, not a guarantee, and since commit
0caa0b1 it catches little. The tag cannot tell two requests of one entry
apart, and a miss takes the first free entry of its bank, so an entry freed
by its response is often the next one allocated, as early as p + 2. A
repeated response that reaches the response register after that is taken
as the new row. The fault then shows only later, if at all, when the new
request's own response finds the entry Free and is counted as stale. The
cluster therefore requires of the chip that the mesh never duplicates a
response, and the integration notes state it. For the same reason the core
reset outlasts the mesh's worst in-flight time (section Resets).

The bank is the XOR fold of the row's sixteen 2-bit groups::

   bank = row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6]
        ^ row[9:8] ^ row[11:10] ^ row[13:12] ^ row[15:14]
        ^ row[17:16] ^ row[19:18] ^ row[21:20] ^ row[23:22]
        ^ row[25:24] ^ row[27:26] ^ row[29:28] ^ row[31:30]

With the low bits alone, rows strided by 4 would all fall in one bank. With
the fold, rows 0, 4, 8 and 12 go to banks 0, 1, 2 and 3. The coalescer
entry number is ``{bank[1:0], position[2:0]}``, and it is the low five bits
of the tag.

The lookup compares the row against the bank's eight waiting entries and, on
a miss, allocates a free entry in the same cycle. Eight 32-bit comparators,
a priority pick of a free entry and the waiter-mask write fit one cycle.

A hit on row R can come in the last cycle in which R's entry still matches,
while its response is already at the tile pin. Its waiter bit is written at
the end of that cycle, one cycle before the mask is copied, so it travels
with the response. From the copy on the entry no longer matches, so no hit
can set a bit that the fan-out will not see, and no waiter is left behind
to stall retirement. If the entry still matched in the response-register
cycle, the hit's bit would be written at the edge that copies the mask and
stay behind on the Free entry, and its index would never retire. The
message model's variant that allows this hit fails in that way
(document Protocol models). The testbench sweeps an index for R over the
cycles around the response's arrival.

An entry is held from its allocation in a + 2 to the response-register
cycle p + 1 (section Tracker round trip), about 10 + L cycles, 21 at L = 11,
against 13 + L before commit 0caa0b1. At half duplicates a tile allocates one
every two cycles, so about 10 of 32 entries are in use, two or three a bank
on average. The banks follow the rows, so a burst of misses can still fill
one bank, and a full bank stalls the index port. Before the change tile 0 of
the half-duplicate run lost 16 of 2,061 steady-state cycles that way.

Tracker
-------

The tracker is a ring of 32 entries, allocated in acceptance order. An entry
holds the slot, the last flag and a done bit. It needs no coalescer entry
number, because the waiter mask that travels with the response already names
the tracker entries that wait for it. The RMW unit reports the entry number
of each operation in the cycle it takes it, and the tracker sets the done
bit. The operation carries its own slot and row from there, so the entry is
no longer needed for the add, which is written five cycles later. The retire
pointer moves over done entries, one a cycle, and each step gives one
``coreT_done_valid`` pulse with the entry's last flag. An entry whose
operation is taken while it is the oldest retires in that same cycle, and
the lookup can take it again in the next.

``OCCUPANCY`` is the number of entries in use. It can read 0 while the last
retired adds are still in the RMW unit, for up to five cycles (six at
``LANES`` = 4), from the ``coreT_done_valid`` pulse through the write. A
rule that needs the adds to be in the scratchpad must wait for an empty
tile, not for an empty tracker (section Core-side ports).

Fan-out
-------

The fan-out unit chooses one waiter a cycle from the response buffer and
hands it to the RMW unit with the row. Its order is fixed by three rules.

1. It serves the buffered response that holds the oldest waiter first. Age
   is measured from the tracker's retire pointer, so the entry that
   retirement waits on is never passed over.
2. Within a response it walks the waiters starting from the retire pointer,
   not from entry 0. Without this, a row whose waiters straddle the ring's
   wrap would serve entries 0 to 3 before 28 to 31, and retirement would
   stall behind entry 28.
3. It never issues the same slot in two consecutive cycles. If the chosen
   waiter's slot equals the slot issued in the previous cycle, it takes the
   next waiter in the same order instead. It leaves a bubble only when no
   other waiter is ready.

In the RTL the three rules come down to one: each cycle the fan-out issues
the oldest waiter, counted from the retire pointer over all buffered
responses, whose slot differs from the slot issued in the previous cycle.
When the waiters of two responses interleave in index order, their adds
interleave too. Rule 3 is allowed because the order of adds into a slot is
free. The RMW unit takes the row data at issue, so a response-buffer entry
can be freed as soon as its last waiter has issued.

Core-side ports
---------------

The index port and the scratchpad port share the tile, so they are
interlocked (the interface document, section Ordering of the two core-side
ports). Both readies are flops computed from registered state and ANDed with
``rst_n``, and the tile sees a transfer one cycle after it has happened. A
port therefore opens only if the other port was closed in the cycle before.

On an idle tile both readies are high every other cycle and both low in
between, so a core can have an index and a scratchpad access accepted in the
same cycle. The scratchpad access is then ordered first: it reaches the RMW
unit one cycle after acceptance, long before the index's add. A port that
has accepted stays open, and the other closed, while the core keeps that
port's valid high. A scratchpad valid that is held without being accepted
closes the index port, so that the tile drains and the access can be taken.

The scratchpad port opens only on an empty tile. The tile is empty when its
input register, skid buffer and lookup register hold no index, the tracker
and the response buffer are empty, and the RMW unit is not busy. The RMW
unit's busy flag is high from the cycle after it takes an operation through
the cycle of that operation's write (p + 4 to p + 8 in section Tracker round
trip). An index retires in the cycle its operation is taken, so in the
cycles between the last retirement and the last write only the busy flag
keeps the tile from reading empty. Every rule that waits for an empty tile
therefore waits for the RMW unit as well as for the tracker:

* the scratchpad port's ready, so a read accepted after the last retirement
  returns the sum of every retired index, and a write is ordered after every
  retired add;
* the format write to ``CTRL[0]``, which is applied only on an empty tile
  and refused otherwise (section Arithmetic);
* the idle pattern above, in which both readies alternate, and with it the
  acceptance of an index and a scratchpad access in one cycle.

The tile has no status bit for an empty tile. ``OCCUPANCY`` counts tracker
entries only and reads 0 from the last retirement on (section Tracker).

The index port stays closed for 3 cycles after a scratchpad acceptance,
until a read has returned its data in the 4th. A read accepted in cycle c
returns its data in c + 4 (``SPM_READ_LATENCY``): input register, two cycles
in the RMW unit's read path, output register. After the tile's own ``rst_n``
rises, both readies are first high in its 3rd cycle.

Let the last ``coreT_done_valid`` pulse be in cycle d. At ``LANES`` = 8 the
last add is written by d + 4, and the tile is empty from d + 5 at the
latest. The scratchpad port's ready is then high by d + 6 if
``coreT_spm_valid`` is high by d + 3, and by d + 7 otherwise. At
``LANES`` = 4 the second pass writes a cycle later, the tile is empty from
d + 6, and the ready comes by d + 7 or d + 8. So the interface's
``READY_RETURN_MAX`` of 8 now holds from the last pulse in both builds, with
one cycle to spare at ``LANES`` = 8 and none at ``LANES`` = 4. Between
commits 5933b16 and b5c1db6 each figure was one cycle later, so at
``LANES`` = 4 the ready could come ``READY_RETURN_MAX`` + 1 cycles after the
pulse. Counted from the cycle in which the busy flag falls, the ready
follows within 2 cycles in both builds. These figures were measured in a
simulation of the tile on commit b5c1db6 at both values of ``LANES``.

Read-modify-write and the window
--------------------------------

Each operation reads its slot (address in cycle 7, data in cycle 9), adds
the row in two stages (cycles 10 and 11) and writes the sum (cycle 12). The
RMW unit takes the operation in cycle 7 and sends its slot to the
scratchpad's address register in the same cycle. Its control registers are
named by the plan's cycle numbers, one less than those of section Pipeline,
so ``valid7`` holds an operation in its cycle 8 and ``valid11`` in the cycle
of its write. The add takes two cycles because a single-cycle FP32 add with
rounding does not fit in 909 ps at SS with scan flops, OCV and the SLVT cap.
About 760 ps are left after uncertainty, clock-to-output, setup and OCV, and
a dual-path adder with rounding is 25 to 27 levels, about 1,250 ps in RVT.

An operation selected in cycle s writes in cycle s + 6, with the array
updated at the end of that cycle. A later operation on the same slot
selected d cycles after it reads the array in cycle s + d + 2. It sees the
write only if s + d + 2 > s + 6, that is d ≥ 5. So for d = 1 to 4 the
stored value is stale and the sum must be forwarded.

* The window compares the slot being read against every operation selected
  one to four cycles earlier, including the one whose write lands in the
  same cycle as the read (d = 4).
* The newest matching operation's sum replaces the scratchpad data.
* At d = 1 the earlier sum does not exist yet, which is why fan-out never
  issues a slot in consecutive cycles, and the window has no data path for
  that distance.

The compare is made in the later operation's cycle 8 and registered as a
one-hot select, and the forward multiplexer ahead of the operand register
uses it in cycle 9. The forwarded value comes from a different place at
each distance.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - d
     - earlier operation in the later one's cycle 9
     - value loaded into the operand register
   * - 2
     - in its second add stage
     - that stage's output, the value its sum register takes at the same
       edge
   * - 3
     - writing
     - its sum register
   * - 4
     - wrote in the previous cycle, the cycle of the later operation's
       array read
     - a register that holds the sum written in the previous cycle

The d = 2 path (second add stage, forward multiplexer, operand register)
closes the RMW loop and is the tile's critical path. It is closed by logic
design and placement, not by further stages. The pipeline model takes each
of these sources as built, from a compare in cycle 8 that is registered as
the select of cycle 9 (document Protocol models).

A core scratchpad access uses the same read and write ports. It is accepted
only on an empty tile, which includes the RMW unit's busy flag, so it never
meets an RMW operation, not even one whose index has already retired.

``LANES`` = 4 is also built. Each operation then makes two passes through
four lanes, the low 128 bits and then the high 128 bits one cycle apart, and
the RMW unit refuses a new operation in the cycle after it accepts one. The
tracker entry is marked done when the first pass is taken, and the busy
flag covers the second pass up to its write. The tile then reduces half a
segment a cycle. Other values of ``LANES`` are refused by an assertion.

The scratchpad has a clock gate on every 64-bit word of every row, 128 in
all, each enabled by a write to that row with the word's mask bit, and one
more on its read-data register. The core port writes single 64-bit words,
so with one gate a row, as first planned, every one of the 8,192 storage
flops would need a hold multiplexer for the word mask. A synthesis of the
scratchpad gave 29,201 cells that way against 12,413 with a gate per word.
The RMW unit adds gates on its three op-data buffers, on the operand and
addend registers and on the register of the written sum. Every gate is a
``gsd_clock_gate`` with its test enable on ``scan_en``.

The format bit is registered once in the RMW unit, and the adds use the
value of their cycles 10 and 11. It cannot change under an operation,
because ``CTRL`` changes only on an empty tile, and the tile is not empty
until the RMW unit has written its last add, even when every index has
retired.

Arithmetic
----------

The lanes add IEEE binary32, or two bfloat16 values a lane, with round to
nearest even. Subnormal inputs and results are flushed to signed zero and any
NaN gives the canonical quiet NaN (0x7FC0_0000, BF16 0x7FC0). The format is
set per tile by ``CTRL[0]``. A format write is applied only when the tile is
empty and is otherwise refused, with ``CTRL`` unchanged and ``STATUS[1]``
set. The tile is empty only once the RMW unit has written its last add, so
a write that reaches the tile's register up to four cycles after the last
``coreT_done_valid`` pulse (five at ``LANES`` = 4) is refused too (section
Core-side ports). Refusing rather than holding the write keeps the register
port from waiting on traffic that the core controls. The full rules and
examples are in the interface document, section Format and arithmetic
rules.

FP32 addition is not associative, so the order of adds into a slot is free
and the testbench checks finite data against an error bound instead of one
order (the interface document, section Meeting of requests on one address or
resource). For k adds into a zero slot the bound is (k−1)·2\ :sup:`−24`·Σ\|x\|
+ k·2\ :sup:`−126`. The first term allows one rounding of at most half an
ulp of the running sum for each add after the first, and the second one
flush for each add. Data whose every partial sum is exactly representable
(small integers, for example) must come out bit for bit, and BF16 is checked
with such data only. NaN, infinity, overflow and subnormal inputs are
covered by directed runs with one add per slot, since their outcome can
depend on the order.

Response crossbar
-----------------

Each tile has a tap in the band at its own column, and the four response
buses (265 wires each: 256 data, 8 tag, valid) run along the band past all
eight taps. Every cycle an allocator at the band's centre matches the four
ports to the eight tiles:

* every flit that a port holds can be sent, not only its oldest, and the
  flit still in the receive register counts as held;
* the ports take their turn in an order that rotates by one every cycle;
* each port takes the first tile after its own round-robin pointer among the
  tiles it holds a flit for, that have a response credit and that no
  earlier port has taken, and sends that tile's oldest flit.

The ports sit at the two ends of the band, 565 µm apart, and the match
needs the state of all four. The first version matched in the cycle a flit
sat in the receive register, so its paths ran from one end of the band
through about 670 ps of match logic to the other end. In the first
placement of the top they missed by about 400 ps at SS (run 013, −391 ps
into the ports' read registers), and no placement can remove a double
crossing of the band. The match therefore moved to the centre and into the
spare cycle of the pipeline.

* Cycle 1: the flit is in the receive register. Each port forms three
  thresholds for every tile (at least one, two or three flits held for it,
  the receive register included) from its count flops through a gate or
  two, and they are registered at the centre after at most 280 µm of wire.
* Cycle 2: the allocator matches from those registers, the tile credits and
  its pointers. The result is registered at the ports (their pick
  registers), at the centre and in each tap's select register.
* Cycle 3: the port reads the oldest flit of the picked tile onto its bus.
  The oldest flit of each tile is kept in flops, so the late pick meets
  only an AND-OR ahead of the 265-bit read multiplexer.
* Cycle 4: the tap registers the bus that its select names. The tag bits
  [7:5] on the bus feed only checks.

The thresholds leave a port before the reads of its last two picks have
taken effect there. A port that the centre picked for a tile in one of the
two previous cycles must therefore show the two-flit threshold for that
tile to be picked again, and the three-flit threshold if it was picked in
both. The tile credits are counted at the centre, with their input
register, and are taken by the match itself. The count runs a cycle behind
the match: it still holds the tiles taken in the previous cycle, and flags
of one and of two credits left are kept beside it, so a tile is free if a
credit came in or if it has two credits left when it was just taken and one
otherwise. The match then only has to reach registers, and the count is
updated from registers alone. The free tiles are the same in every cycle as
with a count that takes the match at once.
Assertions in the receive ports, the crossbar and the taps check that no
flit or credit is used twice. The port returns its credit to the router in
the cycle after the read, and the order in which one port's responses reach
their tiles is free.

The cost is one cycle: the tap moves from cycle 3 to 4 and the write from 11
to 12, the mesh response credit loop grows from 5 to 6 cycles, and the
tracker hold grows by one. The RTL of commit 35e6052 wrote in cycle 13,
because its RMW unit held one register too many, until commit b5c1db6 took
it out (section Pipeline). The cycle model compared the schemes below with
the tile's stage timing and the request path of the time (three seeds,
GB/s).

.. list-table:: Allocator schemes
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - scheme
     - mesh pin to write
     - workload
     - half duplicate
     - random port
   * - one match at the band ends in cycle 1 (first version)
     - 11
     - 281.6
     - 276.9
     - 251.7
   * - thresholds registered at the centre, match in cycle 2 (built)
     - 12
     - 281.6
     - 274.9
     - 249.7
   * - match at the centre in cycle 1, pick read a cycle later
     - 12
     - 281.6
     - 274.0
     - 249.2
   * - west ports serve tiles 0 to 3 and east ports 4 to 7, swapped every
       cycle
     - 11
     - 281.6
     - 237.0
     - 228.2
   * - the same, swapped every 2 cycles
     - 11
     - 281.6
     - 230.7
     - 227.6
   * - the same, swapped every cycle, tile that never limits
     - 11
     - 281.6
     - 281.6
     - 248.8

The split by side keeps the 11 cycles but loses at half duplicates. With
the tile as built a port holds only a few flits, because the tracker keeps
the buffers shallow, so in many cycles a port holds nothing for the four
tiles that its side owns, and ports sat idle with data in 15% of cycles.
Each side also sees the other side's picks a cycle late, so one credit a
tile must be kept in reserve at every swap, and more credits do not help
(237.8 GB/s with 8). A match at the centre in cycle 1 would need the ports'
state at the centre in the receive-register cycle, which is the band
crossing again.

Without matching, the half-duplicate run loses every cycle in which two
ports hold responses for the same tile: a head-of-buffer allocator gives
229.7 GB/s in the cycle model at any depth from 5 to 9, against 281.6 GB/s
with matching (both with a tile that never limits).

The allocator is a unit of its own (``gsd_rsp_alloc``, instance
``u_rsp_xbar/u_alloc``) and is synthesized apart, against a budget that
leaves its picks 150 ps of the cycle for the band, and the top's synthesis
takes its netlist. Built inside the top, the allocator's outputs got a share
of the cycle guessed at the border of the receive ports, which synthesis
builds once for their four places, and the match into the ports' pick
registers missed by 284 ps after placement (run 041). Built apart, the match
comes out at about 535 ps and the credit update no longer follows it. The
top then missed by 110.5 ps after placement, 48.2 ps after the clock tree
and 69.5 ps when routed, all in the allocator (run 046). With the raw reset
on a trunk of its own and a setup repair on the extracted routed top, it
meets the period (+3.7 ps routed, run 049, section Timing budgets).

Request arbiter
---------------

Each tile's requests enter a queue of four in the top, at the tile's column.
The match pairs the n-th port with a credit, counted from a port pointer
that advances every cycle, with the n-th waiting tile, counted from the tile
after the last one served. So a waiting request is granted a port within 8
cycles in which some port has a credit. A tile's request can leave by any
port, and the flit carries the port number in bits [73:72] so that the mesh
returns the response on it. Returning each response on its request's port
spreads the responses as evenly as the requests, which the half-duplicate
run needs.

The match is registered at the band's centre, and the granted request
crosses the band in the next cycle.

* Cycle c: ``req_valid`` is at the tile pin, and the request is written into
  its queue slot at the end of the cycle.
* Cycle c + 1: the match runs at the centre and is registered as a grant,
  one bit per port and tile. The tile's request credit pulses in c + 2.
* Cycle c + 2: the granted head crosses the band into the transmit register
  (a 4:1 head select by the queue's read pointer at the tile's column, an
  AND with the grant bit and an OR along the band). The read pointer moves
  in this cycle, so the slot is read before the tile can refill it. The
  earliest refill is written three cycles after the grant, and an assertion
  checks it.
* Cycle c + 3: the request flit is on the mesh pin.

The first version matched and selected the flit into the transmit register
in one cycle. The transmit registers sit at their pins at the band's ends
and the queue slots along the band, so the select travelled up to half the
die after about 560 ps of match logic, and the first placement missed by
259 to 295 ps into the transmit registers and the queue counts (run 013).
The match now reads only registered state that sits beside it: a waiting
flag per queue, a credit flag per port and the one-hot pointers. The mesh
request credit counters moved from the transmit ports into the arbiter for
that reason, and a transmit port only registers the credit pulse at its
pin. Ranks are thermometer codes over windows that the one-hot pointers
select, and the next counts and flags are formed ahead and only selected by
the match, so the match holds no adder or comparator. The cost is one cycle
of request latency, one cycle of tracker hold and one cycle of the mesh
request credit loop, which 6 credits still cover.

By the synthesis of commit 35e6052 the match loop is 13 levels and meets
the period by the layout estimate (+15 ps) if the match, the counts and the
grant register stay together at the centre. The crossing cycle has about
250 ps of margin after repair, by estimate.

Register port
-------------

The register port uses a four-phase req/ack handshake on ``cfg_clk``. The
request crosses into ``clk`` through a two-flop synchronizer, the access is
made on the cluster registers (answer in 1 cycle) or, over the tile
register bus, on a tile (``csr_valid`` to ``csr_rvalid`` in ``CSR_LATENCY``
= 2 cycles, and the ``clk`` side waits for ``csr_rvalid`` rather than
counting), and the acknowledge crosses back through a two-flop
synchronizer. The address, write
data and read data are held stable while they cross, so they need no
synchronizer. Round trip: about 2 ``cfg_clk`` cycles to register and
synchronize the request, under one ``cfg_clk`` cycle of ``clk`` work, and 2
to 3 ``cfg_clk`` cycles for the acknowledge, about 5 in all against the
bound ``REG_ACK_MAX`` = 8.

The ``clk`` side of the handshake (request synchronizer, acknowledge and
read-data register) is reset from ``cfg_rst_n``, so a core reset alone lets
an access in progress finish. The core reset asserts asynchronously and
several of the ``clk`` side's flops decide on it, so the ``clk`` side reads
it only through a two-flop synchronizer of its own. All of them then see
the fall at the same edge, 2 to 3 cycles after it. A tile gives no
``csr_rvalid`` while it is in reset. While the synchronized core reset is
low, which lasts until 2 cycles after the top's reset synchronizer
releases, the ``clk`` side therefore answers itself, with the reset value
for a read (the constant for ``ID`` at 0x000 to 0x003, 0 for every other
address) and no effect for a write. The 2 cycles let every tile's own reset
register, and the reset register of the cluster registers, release before a
``csr_valid`` reaches them. An access during which the core reset asserts
gets its register's answer if that comes first, and the reset value once the
synchronized reset has fallen. The unmapped range 0x900 to 0xFFF is answered
with 0 at once.

Floorplan
---------

Tile
~~~~

The tile is square and sized so that the routed tile sits at 70%
utilization. The area is taken after scan swap plus about 10% for the clock
tree and hold repair, because a tile sized at 70% of the first netlist ends
at 88 to 101%. The plan applied this method to 37,000 cells and got about
108 µm. Applied to the first synthesis it gives 128 µm.

.. list-table:: Tile side
   :header-rows: 1
   :widths: 60 40

   * - step
     - value
   * - synthesized netlist, about 58,000 cells at 0.158 µm² average (the
       plan assumed 0.173)
     - 9,180 µm²
   * - scan swap, about 17,000 flops, SDFHx1 a quarter larger than
       DFFHQNx1 (+0.073 µm² each)
     - +1,240 µm², 10,420 µm²
   * - clock tree and hold repair, +10%
     - 11,460 µm²
   * - at 70% utilization
     - 16,370 µm²
   * - side
     - about 128 µm
   * - drawn core, 474 rows of 2,370 sites
     - 127.98 µm square
   * - die, with a 0.54 µm core margin
     - 129.06 µm square

The row count is even, so the rails, the M2, M4 and M6 tracks and the M6
straps look the same under MX. The placed tile uses 66.2% of its rows (run
004) and the routed tile 69.1% (run 010).

The tile's inner edge (responses, requests, register bus, clock, reset and
scan) is on its north side, and its core-side ports are on its south side,
on M3 and M5. The clock pin is at the middle of the inner edge, the register
bus, requests, scan and reset take the west half and the responses the east
half. The south row is placed R0 and the north row MX, so both inner edges
face the central band and every core-side edge faces the die edge. Inside
the tile the scratchpad sits next to the RMW unit and lanes, and the
response buffer and request logic next to the inner edge.

Cluster
~~~~~~~

Tiles sit four across and two high. Tile k of a row (k = 0 to 3) is placed
at x = 9.936 + 138.672 k µm, so the west and east edge channels are 9.9 µm
and the channels between tiles 9.6 µm. The south row sits at y = 1.35 µm
and the north row at y = 196.29 µm, so the core-side edges lie 1.35 µm from
the die edge. Between each core-side edge and the die edge run three rows
(0.27 to 1.08 µm from the edge) that hold the core ports' buffers and their
hold cells, and one empty row keeps them off the tile.

* Width: 2 × 9.936 + 4 × 129.06 + 3 × 9.612 = 564.948 µm.
* Height: 2 × 1.35 + 2 × 129.06 + 66.96 (band) = 327.780 µm.
* Ratio: 564.948 / 327.780 = 1.72.

The plan had 482 × 268 µm (1.8:1) with 108 µm tiles and a band of about 50
µm. Both grew, but not in proportion. The tiles add about 83 µm of width and
42 µm of height. The band adds about 15 µm of height, because its cell strips
hold 38,500 cells instead of 25,000 and its wiring strip, sized from tracks,
needs 36.18 µm rather than 30. At this width 1.8:1 would leave 314 µm of
height and a band of 54 µm, which holds neither the strips nor the buses,
and at this height it would need channels wider than the 10 µm that the
requirements allow. Rows in the channels would narrow the band (run 011,
1.79:1), but the placer then spread the top's cells between the tiles and
the trial global route overflowed by 283,971 tracks. So the outline is
564.9 × 327.8 µm at 1.72:1. It was drawn from the top's cell area until RTL
freeze (325.6 µm high in run 012, 327.8 µm in run 037), with cell strips of
53 rows. After the freeze the port strips added 0.54 µm (run 056). Before
them the core ports ran straight from the die edge to the tile pins 1.08 µm
away, so sign-off found no buffer on 1,657 ports and the top could not
delay them for hold.

The top's own logic sits in the band between the rows, which runs the full
width. Over the tiles the top has only M7, which is vertical, so every
east-west wire of the top runs in the band, and the band is sized from its
tracks rather than its cells. At every cross-section it carries all four
response buses and all four request buses, 4 × 265 + 4 × 129 = 1,576 wires,
because a port at either end serves every tile.

.. list-table:: Band
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - horizontal tracks, M2 (7 per 0.27 µm), M4 (48 nm), M6 (64 nm)
     - 25.9 + 20.8 + 15.6 = 62.3 per µm
   * - wiring strip for 1,576 wires at 70% of its tracks
     - 1,576 / 0.7 / 62.3 = 36.1 µm, drawn 36.18 µm
   * - cell strips, 7,381 µm² of synthesized top (RTL freeze) × 1.5 for
       scan, repair, tree and hold buffers, at 70%, over two strips of
       564.9 µm
     - 14.0 µm, drawn 14.31 µm (53 rows) each
   * - halos to the tiles
     - 1.08 µm each
   * - band
     - 2 × 1.08 + 2 × 14.31 + 36.18 = 66.96 µm

From the south row up, the band holds a halo, a cell strip along the south
row's inner edge, the wiring strip, a cell strip along the north row's
inner edge and a halo. The wiring strip has no rows and a hard placement
blockage. Rows exist only in the cell strips, in the port strips along the
north and south die edges, and in the southwest corner of the west channel,
below 40 µm, for the clock, register port and test entry (run 012). Each
core port's buffer is placed in front of its port before global placement,
and the port strips are blocked until placement ends, because the placer
drew the buffers up into the band and filled the strips with mesh logic.
No M8 strap crosses a port strip, so the strips are fed through M7. The
tiles' dense M7 straps of both nets run on over the strip in front of each
tile to the die edge, and each rail in a port strip has an M6 strap along
it, as tall as the via stacks' landing pads, with a via to every M7 strap of
its net that crosses it. Fed from the channels alone, about 130 µm apart,
the strips' rails had dropped 3.8% on VDD in the north strip and 2.4% on VSS
in the south one (run 059, against 1.9%). Each tile's crossbar tap and queue slots sit in the cell strip at
that tile's column, beside its inner edge. The mesh receive and transmit
units of ports 0 and 1 are held to the band's first 150 µm and those of
ports 2 and 3 to its last 150 µm, beside their pins (run 013). The response
allocator's registers and the request match sit at the band's centre
(sections Response crossbar and Request arbiter); global placement holds the
allocator to a box 70 µm wide and 20 µm tall at the middle of the band's south
edge, since left free it went 54 µm east and its paths to the west receive
units missed after routing (run 067). These regions guide global placement
only: placement drops them before its repair, which legalizes as it goes and
would keep every buffer outside a region out of it (runs 066, 069).

The trial global route of run 013 uses 23% to 58% of the wiring strip's
tracks at cuts through the middle of each tile column, so the strip does not
need to grow. The routed top of run 043 fills 73.4% of its rows (60.4% after
placement) and routes without router violations. Global route keeps a
quarter of M2 and M3 for the detailed router and nothing of M4 to M7, where
few pins are, and it ends with 9 tracks of overflow, which detailed routing
clears.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 40 60

   * - pins
     - place
   * - mesh ports 0 and 1, 2 and 3 (792 a side)
     - west and east edges along the band, on M2, M4 and M6
   * - core side of tiles 0 to 3, 4 to 7
     - south and north edges, at each tile's column
   * - register port, clocks, resets, test
     - southwest corner, run north in the west channel to the band

A mesh port has 130 request and 266 response wires, so a side has 792 pins.
The band's 66.96 µm at 62.3 tracks per µm, using every other track, gives
about 2,000 places.

Clocks
------

All tile logic and all of the top except the register port run on ``clk``
(909 ps). The register port runs on ``cfg_clk`` (10 ns), which is
asynchronous to ``clk``. Every crossing path carries ``set_max_delay`` of
0.909 ns with ``set_false_path -hold`` in every mode, also in shift where
``clk`` runs at 10 ns, and no clock groups are declared.

The clock enters at the southwest corner from the chip spine and runs east
along the band's south cell strip to its centre, through four buffers about
95 µm apart, with double width and spacing. From the centre a west and an
east branch each feed two column buffers, and each column buffer drives a
buffer at the clock pin of each of its two tiles and the roots of the band's
trees for its share of the top's registers, one in each cell strip. The
tree builder then builds the trees behind the top's clock gates and below
the band roots, so that the gated branches are balanced against the plain
registers. Given the whole of ``clk``, the builder reached the registers at
the band's west end up to 870 ps late, because it balanced them, close to
the root, against the east end with long detours. The trunk buffers are
spread along the band rather than clustered, because the lanes of the tiles
beside it switch every cycle under the power virus. Each tile holds 134
clock gates, 129 of them in the scratchpad, so the tile's own tree has more
gates to balance than the plan's 32.

The ports' budgets count from the mean clock arrival at the registers of
``clk``, and every register on a port path must lie within 5% of the period
(45.5 ps) of that mean at every corner. The tree builder balances gated
against free branches coarsely: the receive data registers of mesh port 3
were clocked about 95 ps before the mean (runs 055 and 056). Until commit
9cdad3a a later step put buffers in front of each leaf whose port registers
all arrived early, aiming at the median of the port registers, which lay
about 20 ps after the mean of every register. It could only delay early
groups, and the latest port register (``g_tx[0].u_tx/flit_q[42]``, at the
band's west end) set a spread of 44.6 ps at SS (run 084), and 57.8 ps on
the tile of commit 0caa0b1 (run 093).

Now a buffer at each end of the band feeds the roots of the two ports'
receive registers and receive buffers, and the transmit roots hang on the
branch net. After the trees are built, each port root is aimed at a set
offset from the mean arrival of every ``clk`` register: the receive
registers 8 ps before it, where the 360 ps input budget leaves setup room
and the mesh inputs need less hold delay, the transmit registers 6 ps after
it, and the band's and receive buffers' roots with the tiles' registers.
An early root gets delay buffers in front of it (about 12 ps each), and a
late root moves one level up the trunk. Both ECO rounds trim each root again
by whole buffers on the extracted wires. The routed top of run 100 keeps its
port registers within 20.5 ps of the mean at SS and 17.0 ps at FF.

.. list-table:: Clock tree of the routed top at SS (sign-off run 101, own clock report)
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - tile clock pins
     - 385.2 to 401.7 ps (16.6 ps apart)
   * - tile registers
     - 557.2 to 603.8 ps, tile means within 16.7 ps
   * - top registers, 16,830
     - 558.9 to 607.6 ps, mean 582.0 ps
   * - insertion, largest
     - 607.6 ps

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 60 40

   * - item
     - target
   * - tile clock pins against each other
     - within 30 ps
   * - insertion to the northeast tile's registers
     - at most 650 ps (250 to 300 in the top, 260 to 300 in the tile)
   * - skew across tiles' registers
     - at most 120 ps
   * - top registers
     - balanced to the tiles' registers, not to the tile clock pins

Balancing the top's registers to the tiles' registers keeps paths between
the top and a tile, and core-side paths through a tile, free of the roughly
200 ps that the tile's own tree adds. The tile port budgets are derived from
the cluster's port budgets and this clock arrival. Insertion and skew are
measured by the project's flat timing script.

Resets
------

Each reset asserts asynchronously and is released through a two-flop reset
synchronizer in its own domain, and the clocks run during reset. The top
has a reset synchronizer of its own for each tile, so every tile's
``rst_n`` falls with the cluster's and releases on a ``clk`` edge, and the
tile registers it once more for its own flops, which reset synchronously
(ASAP7 scan flops have no asynchronous reset). Every handshake output is
ANDed with the asynchronously asserted reset of its domain, so it falls with
the reset and not at a later edge. The top's mesh handshake outputs use a
separate copy of the core reset synchronizer with few loads, which the flow
keeps.

The raw ``rst_n`` reaches the reset synchronizers along the band on a trunk
of strong buffers: one at the pin, one every 55 µm up the west channel to
the band, and one every 110 µm along the band, each synchronizer taking it
from the nearest band station. With one buffer driving the whole leg from the pin to the band,
that leg's slew was 0.54 ns at SS against 0.32 (sign-off run 057); with the
channel stations the electrical check passes (run 061).

The top's own units take the core reset from the top's synchronizer through
one more register each, placed beside the unit.

.. list-table:: Reset registers of the top
   :header-rows: 1
   :widths: 35 65

   * - register
     - resets
   * - ``rx_rst_n_q[P]``
     - mesh receive port P
   * - ``tx_rst_n_q[P]``
     - mesh transmit port P
   * - ``xbar_rst_n_q``
     - response crossbar (allocator, credits, taps)
   * - ``arb_rst_n_q``
     - request arbiter
   * - ``regs_rst_n_q``
     - cluster registers

Without them the reset pin and the synchronizer's test bypass drove one
reset net of 423 loads, and the first placement of the top missed by up to
605 ps from ``test_mode`` into the arbiter's queue counts. Each unit's reset
tree now starts next to the unit, and those paths end at a few flops. The
top's units therefore leave reset 3 cycles after ``rst_n`` rises, the same
as the tiles (2 in the synchronizer and 1 in the unit's register), and the
reset path of 4 cycles allowed below covers both.

Every control flop resets synchronously: valids, states, pointers, counters,
credits and the registers. A data register whose every read is qualified by
a valid bit that resets needs no reset, and the top and the RMW unit leave
theirs without one: receive-buffer entries, taps, queue entries, crossing
address and data, op data, operands, lane stages and sums. The tile control
resets its data registers as well. The scratchpad rows have no reset, so the
scratchpad contents are undefined after a core reset. A four-state
simulation checks that no control output is unknown after reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is a link reset. The routers' cluster-facing ports (credit
counters, buffers, outstanding responses) are reset with it and discard
every response that reaches them while it is low. It clears the whole
``clk`` domain: tracker, coalescer, buffers, credits and all registers. The
register port's ``clk`` side is not reset by it, so an access in progress
finishes, a read returns the reset value and a write is dropped.

The minimum length follows from three parts.

* Mesh: a request can leave in the last cycle before the fall. Its response
  can reach the router port up to ``T_MESH_MAX`` = 256 cycles later, and the
  port discards it only while ``rst_n`` is low. If the reset were shorter, the
  first index after it could reuse the same tracker and coalescer entry and
  the old row would be added as the new one, because the 8-bit tag cannot
  tell them apart.
* Pipeline: a flit or request inside the cluster at the fall is cleared, not
  drained. Every valid bit on its way resets synchronously: the mesh receive
  register and receive buffer, the allocator's picks, the crossbar taps, the
  tile's response register and response buffer, the fan-out's op register
  and the RMW unit's stages, and on the request side the tile's request
  register, the top's queues, the grant and the transmit registers. The
  clear takes effect at the second ``clk`` edge after the fall, once the
  tile's or the unit's reset register has taken the reset from its
  synchronizer. We allow the pipeline's length, 12 cycles, for this term,
  which leaves margin over the 2 cycles that the clear needs.
* Reset path: a reset synchronizer in the top (2) and the registered copy
  in the tile or beside the top's unit (1) delay the internal reset by 3
  cycles, and we allow 4.

So ``RST_N_MIN`` = 256 + 12 + 4 = 272 cycles (247 ns). Indices accepted
before the reset never retire, the tracker pointers restart at 0, and the
core restarts its own count of outstanding indices. The RMW unit's pipeline
is cleared with the rest, so an index that retired up to four cycles before
the fall can lose its add (five at ``LANES`` = 4). That is allowed, because
the scratchpad contents are not defined after a core reset. After the
release the logic of the tiles and the top leaves reset within 3 cycles and
the ready outputs rise within ``RST_EXIT_MAX`` = 8 cycles. A transfer
offered in the first cycle after the release waits for its ready and then
proceeds normally.

Cfg reset alone
~~~~~~~~~~~~~~~

``cfg_rst_n`` resets the register port: its ``cfg_clk`` side, and the
``clk`` side of the handshake. It does not touch the registers or the
tiles, so every add whose index has retired is still written. The ``clk``
side is reset from ``cfg_rst_n`` synchronized into ``clk`` in both assertion
and release. If the raw asynchronous reset cleared the ``clk``-side flops
(which reset synchronously), the acknowledge flop could take it one edge
before the request flop, and the state request = 1, acknowledge = 0 would
repeat the last write. The crossing's address and data registers are not
reset. They are loaded only while the handshake is idle, so they stay stable
until the synchronized reset has cleared the ``clk`` side.

The minimum length is 4 ``cfg_clk`` cycles (40 ns): one cycle for the
``cfg_clk`` flops to take the reset, two to flush the acknowledge
synchronizer with the cleared acknowledge, and the ``clk`` side's
synchronized reset takes 3 ``clk`` cycles (2.7 ns), inside the first
``cfg_clk`` cycle. That makes 3, and the fourth is margin. ``reg_ack`` falls
with the reset, and a write in progress lands once or not at all.

Both together
~~~~~~~~~~~~~

The resets are independent, so both together apply both sets of rules, each
at its own minimum length, and the two releases can come in either order.
From a random start state both at their minimum length bring every control
flop to its reset value. The ports during each reset and in the first cycle
after it are given in the interface document, section Resets at the ports.

Test
----

The design uses full scan with separate chains for each clock domain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 40 35

   * - chains
     - logic
     - flops (first synthesis)
   * - 4T to 4T+3
     - tile T, on ``clk``
     - about 4,250 each
   * - 32 to 34
     - top, on ``clk``
     - about 5,200 each
   * - 35
     - top, on ``cfg_clk``
     - about 150

Every flop except the reset synchronizers' uses a synchronous reset, or
none (section Resets), and ``test_mode`` bypasses the reset synchronizers so
that the resets are controlled from the pins in test. The clock gates are
ICG cells with their test enable on ``scan_en``. Shift runs at 10 ns on both
clocks. No chain mixes clocks or ends on a synchronizer's first stage. The
flow's constraints leave ``scan_en`` and ``test_mode`` free, so the shift
paths behind the clock gates get hold repair, and only the sign-off mode
files hold them by case analysis. Chains are stitched by location after a
first global placement.

Power grid and IR drop
----------------------

Tiles use M1 and M2 rails and straps on M3, M5 and M6, and their supply pins
are the M6 straps. The top adds M7 straps over the whole cluster, which land
on the tiles' M6 pins, and a mesh on M8 and M9, which carry power only.

Bumps sit on a 50 µm grid over the cluster, alternating VDD and VSS, so a
rail's bumps are 71 µm (diagonal) to 100 µm (along a row) apart, and the
564.9 × 327.2 µm outline holds 11 × 7 = 77 bumps (run 014). Each bump lands on
every M9 strap of its own net under its pad, and each landing is a feed
point for the drop analysis. The M8 and M9 pitch is set from the drop.

Static drop at 1.25 times the power-virus power must stay within 3% of the
supply on each rail. Drop is linear in current and the levels' drops add, so
the limits at the virus power itself are 3% / 1.25 = 2.4% in all, split
0.5% for the tile and 1.9% for the top. The top takes the larger share
because the bumps are sparse and M9 is thin. At 0.63 V that is 3.2 mV for
the tile and 12.0 mV for the top.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - budget
   * - ``clk``
     - 909 ps at SS, 0.63 V, 100 C; hold also at FF; uncertainty 27 ps
       setup and 8 ps hold; 5% OCV early and late
   * - mesh ports
     - 360 ps input and output delay, registered at the edge
   * - core-side ports
     - 450 ps at the cluster boundary; at the tile boundary, less the top's
       wire and the difference in clock arrival
   * - register port
     - 4.5 ns on ``cfg_clk``
   * - crossings
     - 0.909 ns maximum delay, hold false, in every mode
   * - SLVT
     - at most 35% of the cells of each level

The lanes are about a third of the tile's cells, so SLVT goes only to the
RMW loop, the add stages and the coalescer's compare, and the rest uses LVT
and RVT. The share is counted by the project's own script.

The routed top of run 049 meets setup at SS (+3.7 ps by the flow's timing).
Hold at FF missed by about 16 ps on core-side inputs (``core*_spm_wdata``,
``core*_idx_data``, ``core*_spm_addr`` into the tiles), because these nets
ran from the die edge straight to the tile's pins, where the top had no row,
and the top's registers, against whose mean arrival the input budgets count,
are clocked about 9 ps ahead of the tiles' registers at FF. Since run 056 each
core port has a buffer in the port strip in front of its tile, and hold
repair adds its delay cells there (+4.8 ps at FF by the flow's timing).

The top's ECO and its final figures read parasitics extracted from the
routed DEF in the same way as sign-off extracts them, with each cut layer's
resistance set. The layout stages' own extraction read the long band nets
faster: the clock reached the mesh receive registers 31 ps early at FF, so
hold repair aimed at it left mesh inputs 2 ps short at sign-off (run 075), and
a blanket hold margin there crowded the band's ends with buffers whose
detours missed slew (run 082). On the DEF's extraction the ECO needs no such
margin, and the routed top of run 084 reads +10.5 ps setup and +8.1 ps hold
in the flow against +10.9 and +8.1 ps at sign-off.

Verification
------------

The specification and a reference model come before the RTL. The reference
model gives the expected scratchpad contents, retirement order and register
values for the testbench. Two Murphi models check the protocol: the message
model (index, lookup, request, out-of-order response, fan-out, retire, with a
core reset and a stale response) and the RMW pipeline model (cycle by cycle,
two-cycle read, two-stage add, write, the window and forwarding). They check
ownership, data (each index added exactly once), order (retirement in index
order) and deadlock, at the smallest size at which requests collide. The
rules they had to settle are stated in this document: the coalescer entry
states and the stale check, the waiter mask loaded at allocation, the request
credit needed by a miss, the freeing of an entry when its response is taken
and a hit that meets its entry's response (section Coalescer), the retirement
of an index before its add is written and the empty tile that waits for the
RMW unit (sections Tracker and Core-side ports), the forwarding source at
each distance (section Read-modify-write and the window), and the core reset
that outlasts the mesh (section Resets). A variant of each model that drops
one of these rules (the reset outlasting the mesh, a repeat reaching the
check first, the RMW unit's busy flag in the empty tile, the entry that stops
matching while its response is in the response register, the distance-four
compare, the issue rule) must give a counterexample, and each counterexample
is a testbench case. The results, and what the models leave out, are recorded
in the document Protocol models. The design review table lists the test for
every finding.

The top-level testbench is self-checking and written from this document and
the interface document by a different author than the RTL's. Its mesh model
answers each request once, on its request's port, after 6 cycles plus a
random spread of 0 to 5 cycles, and keeps distant responses travelling
through a core reset so that the discard rule is exercised.

Sign-off's mutants check passed at both levels on the RTL before commit
5933b16 and named the mutants that survive its draw. One
(``u_tracker.retire`` stuck at 1 in the tile's ``retire_last``) raised
``coreT_done_last`` while ``coreT_done_valid`` was low. The interface now
gives ``coreT_done_last`` as low in every such cycle while ``rst_n`` is
high, the RTL already behaves so, and the testbench checks it.

Another, ``u_rmw.busy_q`` stuck at 0 in ``!rmw_busy``
(``u_index_in.back_empty``), was taken to be equivalent, because an
operation held its tracker entry until its own write and so a busy RMW unit
implied a tracker that was not empty. Commit 5933b16 ends that. The entry
now retires when the RMW unit takes the operation, and the mutant opens the
scratchpad port before the last retired add is written, so a read offered
in the first cycle after the last retirement returns the slot without that
add. We take the others to be equivalent, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no port can tell it apart
   * - bit 0 of the constant in ``s2_big_exp + 8'd2`` (``far_exp``)
     - The exponent step of +2 needs the sum of two all-ones mantissas at
       shift 0, whose guard, round and sticky bits are 0, so rounding never
       carries and the step is never taken. Proved by ``make mutant-proofs``
       (document Equivalent mutants).
   * - bit 6 of the constant in ``fmt_bf16 ? addend_a : 32'd0`` (``u_bf16_high``)
     - In FP32 mode the idle BF16 adder gets a subnormal in place of zero,
       and the BF16 half adder flushes every operand with a zero exponent.
       Proved by ``make mutant-proofs`` for bit 6 and bit 22, with the format
       free in every cycle.
   * - ``rsp_valid_q`` stuck at 1 in ``rsp_valid_q && write_select[buffer]``
       (``u_rsp_buffer.data_q``)
     - Only buffer entries that are not valid are written, and fan-out reads
       an entry only through its waiters, which are nonzero exactly while it
       is valid (assertion ``valid_with_waiters``). Proved by
       ``make mutant-proofs`` on the buffer and fan-out, from any state that
       keeps this invariant.
