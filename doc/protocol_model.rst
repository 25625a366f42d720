Protocol models
===============

Two small Murphi models check the tile's protocol before the RTL of the
coalescer, the tracker and the RMW unit is trusted. The message model
(``model/gsd_messages.m``) follows indices, requests, responses, adds and
credits between the core, one tile, the top and the mesh, as atomic steps in
any interleaving. The pipeline model (``model/gsd_rmw_pipeline.m``) follows
the RMW unit cycle by cycle from fan-out select to the scratchpad write. Both
are checked with rumur, which turns a model into a C program that explores
every reachable state. ``make model`` builds and runs them, and runs the
variants that must fail.

Message model
-------------

The core offers an index (a row) whenever the tile is ready. The tile gives
it the next tracker entry and looks the row up in the coalescer. A hit sets
the entry's bit in the waiter mask of the Pending line. A miss takes any Free
line and a tile request credit, loads the line's mask with its own bit alone,
and puts a request with the line's number as tag into the top's queue. The
top sends it out of any mesh port that has a credit, and the router frees its
buffer slot when the mesh takes the request. The mesh holds the responses in
an unordered set and returns each on its request's port, with a response
credit, into that port's receive buffer. The crossbar moves a response to the
tile's response register with a tile response credit and returns the
receive-buffer credit. The tile takes it if its line is Pending and drops it
otherwise, returning the credit. A taken response moves into the response
buffer with the line's waiter mask, and the line is Free again in the same
step.

Fan-out issues the waiters of a buffered response one at a time, in any
order, into the RMW unit, which holds up to two adds. The step that issues
a waiter marks its tracker entry done, and the last waiter frees the buffer
entry and returns its credit. An add in the RMW unit is written at any
later step, before or after its index retires. The tracker retires the entry
at its retire pointer once it is done. The core can read the scratchpad
when the tracker and the response buffer are empty and the RMW unit holds no
add, and the read must not find a retired add still waiting for its write.

Rows are symbolic values, so the data that a response carries is the row that
its request asked for. A wrong row can only enter through a response that
belongs to another request. The model has no slots. The order of adds into
a slot is free, so a write is checked for its row, and the slots and their
hazards are left to the pipeline model.

Two faults are modelled. A core reset clears the tile, the top and the
routers' cluster-facing ports (credits, buffers and held requests), and marks
every response still in the mesh as pre-reset. During the reset those
responses keep arriving at the router port and are discarded there. The reset
ends only when the mesh is empty, which is the model of the minimum reset
length (the specification, section Core reset alone). A faulty mesh can also
repeat a response for a line that is not Pending, with any row as its data.
The repeat enters at a receive buffer and must reach the tile's check before
its line is allocated again (see Decisions).

A switch, ``faults_allowed``, lets both faults happen until a step turns it
off for good. Every reachable state therefore also exists with faults off,
and the liveness check runs there without help from a reset.

Pipeline model
--------------

One rule is one clock edge. In each cycle fan-out selects a slot, or leaves a
bubble, until a fixed number of adds has been issued. The cycles are those
of the specification, section Pipeline. An add selected in cycle c (cycle 6,
into the fan-out's op register) is taken by the RMW unit and sends the read
address (7), reads the array and compares the window (8), loads the read
data or a forwarded sum into the operand register (9), adds in two stages
(10 and 11) and writes (12). The array read in cycle c + 2 sees only writes
stored in earlier cycles.

An add's index retires in cycle 7, when the RMW unit takes the add. The RMW
unit's busy flag is high from cycle 8 through the write, and the tile reads
empty only when no add is at select or being taken and the flag is low. An
empty tile must hold every add selected so far, since a core read or a
format change is let in only then.

In cycle 8, while the array is read, the slot is compared with the adds
selected two to four cycles earlier. The newest match is registered as the
select of cycle 9, in which the operand register takes:

.. list-table:: Window sources in the model
   :header-rows: 1
   :widths: 14 30 56

   * - distance
     - where that add is in cycle 9
     - value taken
   * - 1
     - add stage 1
     - none; it is not compared, because fan-out never selects one slot in
       consecutive cycles
   * - 2
     - add stage 2
     - that stage's output, which its sum register takes at the same edge
   * - 3
     - writing
     - its sum register
   * - 4
     - wrote in the previous cycle, the cycle of the array read
     - the previous cycle's write data, held one cycle for this
   * - 5 or more
     - written
     - the array data

These are the compare, the registered select and the sources of the RTL,
so the model also checks that each source still holds the right sum in the
cycle its select is used. Values are integers modulo 64, the k-th add adds
k, and the two slots start at 3 and 10.

Sizes
-----

Each structure is cut to the smallest size at which requests still meet on
it. Three tracker entries and two rows allow a hit, a second miss on another
row while the first waits, and a reused tracker entry. Two coalescer lines
allow two requests out at once, so responses can come back out of order, and
a row's response can still be in the response buffer while a second line
for the same row is Pending. Every credit count is one, so each channel runs
out of credits.

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - design
     - model
   * - tracker entries
     - 32
     - 3
   * - coalescer
     - 4 banks x 8
     - 1 bank x 2
   * - rows
     - 2\ :sup:`32`
     - 2
   * - mesh ports
     - 4
     - 2
   * - tile request credits (``REQ_CREDITS``)
     - 4
     - 1
   * - mesh request credits per port
     - 6
     - 1
   * - receive buffer per port (``RX_DEPTH``)
     - 8
     - 1
   * - tile response buffer (``RSP_DEPTH``)
     - 6
     - 1
   * - adds in flight in the RMW unit
     - 6 (cycles 7 to 12)
     - 2, unordered
   * - tiles
     - 8
     - 1
   * - pipeline model: slots, adds per run
     - 32, unbounded
     - 2, 8

Properties
----------

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 78

   * - kind
     - check
   * - ownership
     - A line has at most one outstanding request or response of its own,
       and exactly one while Pending. At most one line is Pending per row.
       An index that is not done is in exactly one waiter mask, a Pending
       line's or a buffered response's, and a waiter bit on a line sits on
       the line of the index's own row. A Pending line has at least one
       waiter, and a response-buffer entry is valid exactly while it has
       one.
   * - data
     - Fan-out issues only a waiter whose index is in the tracker and not
       done. An add in the RMW unit belongs to an index that is done or
       retired, from the same acceptance (a sequence number), and to no
       other add. A write carries its index's own row, and a core read of
       the scratchpad finds no retired add still unwritten. In the pipeline
       model every write holds every add of its slot selected up to it, and
       an empty tile holds every add selected so far.
   * - order
     - The tracker's valid entries are exactly those from the retire pointer
       onwards, and retirements carry consecutive sequence numbers.
   * - credits
     - For each channel the sender's credits plus the flits in flight and
       held equal the initial count. A flit at a full buffer and a credit at
       a full counter are errors.
   * - messages
     - A response of an outstanding request that finds its line not Pending
       is an error. So is any receive that the state has no step for.
   * - deadlock
     - No reachable state without a step, and from every state with faults
       off the tile can drain (tracker empty), checked as a liveness
       property.

The pipeline has no stall, so its model has no deadlock check.

Decisions
---------

The models had to settle these points. They are stated in the specification
(sections Coalescer, Tracker, Fan-out, Core-side ports, Read-modify-write
and the window, Core reset alone), and the RTL must match them.

* A response is taken only by a Pending line. The line stops matching and
  is Free from the step that takes the response, because its waiter mask
  travels with the row into the response buffer. A response for a Free line
  is dropped, and a later index for the row allocates a line again.
* A line must not match in the cycle its response is in the tile's response
  register. The mask is copied at the end of that cycle, so a bit written by
  a hit in it would stay behind on a Free line. A lookup in that cycle
  misses and allocates another line.
* An allocation loads the mask with the new waiter's bit alone. A Free line
  in the model holds no waiters, but in the RTL it keeps the mask that it
  handed over, and only this rule keeps the old waiters from being issued
  again.
* The response-buffer entry is freed when its last waiter issues, and the
  tile response credit is returned then.
* An index is done when the RMW unit takes its add, so it can retire before
  the add is written. The scratchpad port and the format register therefore
  wait for an empty tile, which includes the RMW unit's busy flag.
* A miss needs a tile request credit at acceptance, and without one the
  index port is held off. A hit needs none.
* The stale check reads the line's state before the same cycle's allocation.
* A repeat is caught only if it reaches the tile's check while its line is
  not Pending. The tag cannot tell two requests of one line apart, so the
  model lets a repeat in only on that condition, and the variant below shows
  what happens otherwise. Exactly-once delivery stays an assumption on the
  mesh.
* The core reset lasts until every response that was in the mesh at its fall
  has been discarded at the router port, and the router port drops the
  requests it holds. Indices accepted before the reset never retire.
* A distance-four add must be in the window, with the previous cycle's write
  data as its source, and fan-out never selects one slot in consecutive
  cycles.

Counterexamples
---------------

Each variant changes one constant in a copy of the model under
``build/model/``, and ``make model`` requires it to fail on the named
property. A variant runs on one thread, which searches breadth first, so the
trace it reports is a shortest one. All seven give their trace in under half
a second.

.. list-table:: Variants that must fail
   :header-rows: 1
   :widths: 24 18 58

   * - variant
     - fails on
     - trace
   * - reset ends with responses in the mesh (``RESET_WAITS_FOR_MESH``)
     - an entry has at most one outstanding request
     - An index for row A allocates line e and its request reaches the mesh.
       The reset comes and goes while the response is still there. The first
       index after it, again for row A, allocates e and sends a new request.
       The old response arrives, finds e Pending and is taken, so e is Free
       while the new request is still out. The next index for row A
       allocates e once more, and e has two requests out (11 steps). With
       row B after the reset, the old response is added as row B instead
       (review case S3), in a trace of the same length.
   * - repeat meets its line after re-allocation
       (``STALE_REACHES_CHECK_FIRST``)
     - an entry has at most one outstanding request
     - The mesh repeats a response for Free line e, and the repeat waits in a
       receive buffer. An index allocates e and sends its request. The
       repeat reaches the tile, finds e Pending and is taken as e's row,
       which frees e while the real request is still out. The next index for
       the row allocates e again, and e has two requests out (6 steps). A
       repeat with another row would be added as the new row.
   * - hit in the cycle the response is taken (``ARRIVING_LINE_MISSES``)
     - a waiting index is in exactly one waiter mask
     - An index for row A misses, allocates line e, and its request goes
       out through the top and a mesh port. The response comes back through
       a receive buffer into the tile's response register. The next index,
       again for row A, hits e in the cycle the response is taken. The mask
       is copied without its bit and e is Free, so the index waits on no
       mask that fan-out will see. It never retires, and retirement stops
       behind it (6 steps).
   * - scratchpad read before the last write (``SPM_WAITS_FOR_RMW``)
     - scratchpad read misses a retired add
     - An index misses, its response returns and is taken, fan-out issues
       the waiter and the index retires. The core reads the scratchpad on
       an empty tracker and response buffer while the add is still in the
       RMW unit (9 steps).
   * - no distance-four compare (``FORWARD_DISTANCE_FOUR``)
     - write misses an add
     - Selects: slot 0, slot 1, bubble, slot 1, slot 0. The last add reads
       the array in the cycle the first one writes, misses that write and
       writes 3 + 4 = 7 instead of 8, so the first add is lost.
   * - consecutive selects of one slot (``SAME_SLOT_BACK_TO_BACK``)
     - write misses an add
     - Slot 0 is selected in two consecutive cycles. When the second add
       compares its slot, the first is only at its read data, which the
       window does not look at, so the second writes 3 + 2 = 5 instead of
       6.
   * - empty tile without the busy flag (``EMPTY_WAITS_FOR_RMW``)
     - an empty tile holds every retired add
     - One add is selected and two bubbles follow. Its index has retired,
       and with the add at the array read the tile reads empty while the
       slot still holds its old value (3 steps).

The correct models gave no counterexample. Each trace becomes a directed
testbench case, beside the window cases that pass in the model (distances
two to four, and a distance-two and a distance-four match at once). The
trace of a hit at arrival is covered by the testbench's sweep of an index
for a row over the cycles around its response's arrival. The two
scratchpad traces are covered by the reads that the testbench's scratchpad
run offers during traffic, which are taken as soon as the port opens after
the last retirement.

Results
-------

Run with ``make model`` (rumur 2025.02.02, C compiled with ``-O2 -mcx16``),
the two models on two threads and the variants on one. Logs go to
``build/model/``. The figures are from a run of the models as described
here.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 30 16 20 16

   * - run
     - result
     - states
     - seconds
   * - message model
     - pass
     - 1,083,368
     - 113
   * - pipeline model
     - pass
     - 37,108
     - 0.10
   * - seven variants
     - fail as required
     - not counted
     - 0.7 together

A whole ``make model`` took 2 min 40 s, compiling included. About 57 s of
the message model is the search and the rest is the liveness check. Each
model must finish within five minutes, and the run fails at 300 s.

What the models leave out
-------------------------

* One tile and one bank. The tile bits of the tag and the bank hash only
  steer, and the crossbar's choice among ports is free in the model.
* Credit loops and buffers are one deep, and credit pulses arrive in the
  same step as the slot they free. The sizes that keep full rate come from
  the cycle models, not from these.
* The message model issues waiters in any order. The specified order (oldest
  waiter first, from the retire pointer, no consecutive slot) is one of
  those orders, so its safety results hold for it. The RMW unit is an
  unordered set of two adds, each written at any later step, so the model
  does not depend on the RMW unit's stage count.
* Lookup and the taking of a response are separate steps. A lookup just
  before the take hits and its bit travels with the mask, and one just after
  it misses. These are the RTL's outcomes for a lookup in the cycle before
  the response register and in the response-register cycle. The step in
  which a lookup hits in the response-register cycle itself, with its bit
  written as the mask is copied, is enabled only in the variant.
* The last flag, the formats and arithmetic, the register port and the
  config reset are not in the models. The last flag rides in the tracker
  entry beside the slot. Of the scratchpad port only a read on an empty tile
  is modelled, not its writes or its interlock with the index port.
* The pipeline model has no stalls and no core accesses, as the plan has
  none while an index is in the tile. Its empty-tile invariant stands for a
  core access or a format write. It models ``LANES`` = 8, not the two
  passes of ``LANES`` = 4.
