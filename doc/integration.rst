Integration notes for the gather-scatter cluster
================================================

The chip carries sixteen copies of ``gsd_cluster``, one for each group of
eight compute cores. Each copy abuts the mesh routers at its west and east
edges, faces its cores at its north and south edges, and takes its clock,
resets, register port and test signals at its southwest corner. These notes
give what the chip must provide and what it gets. The ports and registers
are defined in the interface document, and the derivations are in the
specification.

Outline and pins
----------------

The cluster is a hard block of 564.948 × 327.780 µm (1.72:1), with eight
tiles of 129.06 µm square inside. The outline was fixed at RTL freeze (the
plan's 482 × 268 µm at 1.8:1 assumed 37,000 cells a tile). Every pin touches
the die edge, and the LEF of the hand-off holds its exact shape. Coordinates
below are from the southwest corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - pins
     - edge and layers
     - place
   * - mesh port 0, port 1
     - west, M2, M4 and M6 in turn
     - y = 131.0 to 163.4 µm and 164.5 to 196.9 µm, beside the central
       band; 396 pins a port
   * - mesh port 2, port 3
     - east, M2, M4 and M6 in turn
     - the same heights as ports 0 and 1
   * - core side of tile t, t = 0 to 3
     - south, M3 and M5
     - each pin at the x of the tile pin that it feeds, x = 12.3 to
       136.7 µm for tile 0 and 138.672 µm further east for each next tile;
       207 pins a tile
   * - core side of tile t, t = 4 to 7
     - north, M3 and M5
     - the same columns as tiles t − 4
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``
     - west, M4 and M6
     - y = 2.1 to 3.2 µm, ``clk`` lowest (y = 2.12 µm, M4)
   * - register port, scan data
     - west, M4 and M6
     - y = 3.3 to 33.3 µm
   * - signal routing
     - M1 to M7
     - M8 and M9 carry power only, and the chip routes no signal over the
       cluster

Port timing
-----------

Each budget below is the delay outside the cluster, counted from the mean
arrival of its clock at the top's registers, which are balanced to the
tiles' registers (section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ports
     - budget at the cluster boundary
   * - ``mesh*``
     - 360 ps input and output delay on ``clk``, since the routers abut and
       register at their edge
   * - ``core*``
     - 450 ps input and output delay on ``clk``
   * - ``reg_*``
     - 4.5 ns input and output delay on ``cfg_clk``
   * - ``scan_in``, ``scan_out``
     - 180 ps (2 ns for chain 35 on ``cfg_clk``)
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous assertion, at the pin within 180 ps of the clock edge at
       the ``clk`` or ``cfg_clk`` pin; release timed by the cluster's own
       reset synchronizers; in test, 180 ps after the mean clock arrival
       like the scan data
   * - ``scan_en``, ``test_mode``
     - static in functional operation

Every hold budget is 0 ps. The constraints load each output with 5 fF
(10 fF on the register port) and drive each input from a BUFx2 cell. The
standalone constraints of the hand-off write each budget from the clock pin,
with the arrival of the clock at that corner added in as a number, so the
chip can time the block without the project's scripts.

Clocks
------

``clk`` (909 ps) enters at the southwest corner from the chip spine. The
chip must budget the cluster's insertion from the ``clk`` pin to its
registers, which is limited to 650 ps to match the neighbouring clusters,
and skew across the tiles' registers is limited to 120 ps. The mean arrival
at the top's registers below is the one that the port budgets count from.
``cfg_clk`` (10 ns) is asynchronous to ``clk`` and needs no phase relation to
it. Both clocks must run during reset. In scan shift both run at 10 ns.

.. list-table:: Clock arrival at the registers (sign-off run 128 of release 1.1, the largest insertion and the skew by the project's clock report on runs 125 and 128)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the top's registers
     - 572.5 ps
     - 464.5 ps
     - 407.7 ps
   * - ``clk``, largest insertion to a register
     - 603.1 ps
     -
     -
   * - ``clk``, insertion to the northeast tile's registers (largest)
     - 599.1 ps
     -
     -
   * - ``clk``, skew across the tiles' registers
     - 54.7 ps
     -
     -
   * - ``cfg_clk``, mean arrival at the top's registers
     - 232.4 ps
     - 192.0 ps
     - 170.6 ps

The Liberty views give the insertion of each clock at each corner as its
minimum and maximum clock tree path, from which the chip's tree builder can
balance the cluster against its neighbours.

Link reset
----------

``rst_n`` resets the cluster's core domain and is a link reset. The routers'
ports that face the cluster must be reset by the same ``rst_n``, so that
both ends of every credit channel restart together.

* While ``rst_n`` is low, the router ports discard every response that
  reaches them, hold their credit counters at the initial counts and empty
  their buffers toward the cluster.
* After the release the cluster holds ``MESH_REQ_CREDITS`` = 6 request
  credits per port (the router's request buffer must have 6 slots), and each
  router port holds ``RX_DEPTH`` = 8 response credits.
* The router port also drops the requests it holds when ``rst_n`` falls.
* ``rst_n`` must stay low at least ``RST_N_MIN`` = 272 ``clk`` cycles
  (247 ns). This is ``T_MESH_MAX`` (256) plus the cluster's 12-cycle
  pipeline and 4-cycle reset path. A shorter reset lets a response to a
  request made before the reset arrive after it, where it would be added as
  the row of a new request that reuses the same tag.
* ``cfg_rst_n`` must stay low at least 4 ``cfg_clk`` cycles (40 ns). It
  resets the register port only, and the registers keep their values.
* The two resets are independent and can be asserted and released in any
  order.

Software must write ``CLUSTER_ID``, ``TABLE_BASE_LO``, ``TABLE_BASE_HI`` and
``CTRL`` again after a core reset, because every register returns to its
reset value. Scratchpad contents are not defined after a core reset.

Mesh assumptions
----------------

The cluster relies on these properties of the mesh. The testbench's mesh
model keeps all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assumption
     - meaning
   * - response on its request's port
     - a request flit names the port it leaves by (bits [73:72]), and the
       response comes back on that port. A response on another port is
       still delivered to its tile; only the rate needs the request's port
   * - exactly-once delivery
     - each request gets exactly one response, with its tag unchanged. The
       mesh must never duplicate a response: a coalescer entry is freed
       when its response arrives and can be allocated again two cycles
       later, so a repeat is almost always taken as the row of the entry's
       next request, and the cluster notices it only later, if at all
   * - any order
     - responses may return in any order, on one port and across ports
   * - round trip for full rate
     - L counts from the cycle the request is valid at ``meshP_req_flit``
       to the cycle the response is valid at ``meshP_rsp_valid``. The
       locked workload rate needs every response within L ≤ 19 cycles. The
       half-duplicate goal also depends on the spread: it holds for round
       trips spread no wider than evenly over 6 to 11 cycles, or fixed at
       16 cycles or less (specification, section Tracker round trip)
   * - worst in-flight time
     - ``T_MESH_MAX`` = 256 cycles from a request leaving the cluster to its
       response reaching the router port, under any congestion
   * - credits
     - the router sends a response only with a credit, and returns one
       request credit per freed request-buffer slot
   * - credit return time
     - a router forwarding at full rate returns the request credit within 2
       cycles of taking the flit, so the 6-credit loop holds one flit a
       cycle, and registers the response credit once before using it
   * - static table
     - the table rows do not change while indices for them are in flight

Each tile has 32 tracker entries, and an entry is held from the index's
lookup until its operation enters the read-modify-write unit, 12 + L cycles
without contention, so a tile keeps one index a cycle only while the round
trips stay within the bounds above. At a fixed longer round trip a tile
gives 281.6 × 32 / (12 + L) GB/s, for example 250.3 GB/s at L = 24. The specification, section Tracker round trip, gives the hold time in
terms of L, the rate that a tile keeps at a longer L, and the margin that
the bound leaves for queueing in a busy mesh. Requests spread over all four
ports, and the mesh must carry four requests and four responses a cycle for
the full rate at half duplicates.

Register port
-------------

The register port is a four-phase req/ack handshake on ``cfg_clk`` with a
12-bit byte address. The requester keeps ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, waits for ``reg_ack`` to
fall before the next request, and holds ``reg_req`` low while ``cfg_rst_n``
is low. An access takes about 5 and at most 8 ``cfg_clk`` cycles each way,
also when a core reset asserts or releases during it. During a core reset a
read returns the register's reset value and a write is dropped.
``reg_addr[1:0]`` are ignored and drive no logic, so the timing views show
no path from them.

Power
-----

The cluster has one supply, VDD, and its ground, VSS. Its views are written
at 0.63 V (SS, 100 °C), 0.70 V (TT, 25 °C) and 0.77 V (FF, 0 °C).

Power enters through 77 bumps on a 50 µm grid, 11 columns by 7 rows centred
on the die, so the southwest bump sits at (32.474, 13.890) µm. VDD and VSS
alternate like a chessboard, with VDD where the column and row numbers add
up to an even number, which makes the southwest bump VDD (39 VDD and 38 VSS
bumps). Each bump has a 16 µm pad that lands on the cluster's M9 straps of
its own net under the pad, and the chip's bump grid must match these
places.

.. list-table:: Power and static drop at the power-virus load (sign-off runs 125 and 128 of release 1.1, TT; the last row by the project's IR table on those runs)
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - power
     - VDD drop
     - VSS drop
   * - one tile, its own grid (limit 0.5%)
     - 29.89 mW
     - 0.213%
     - 0.216%
   * - top's own cells, from the bumps (limit 1.9%)
     - 38.66 mW
     - 0.916%
     - 0.922%
   * - cluster, eight tiles and the top
     - 277.81 mW
     - 0.916%
     - 0.922%
   * - cluster at 1.25 times the load (limit 3%)
     -
     - 1.209%
     - 1.161%

At the virus load the cluster's worst point is in the top's own cells: the
band's west end on VDD and the clock trunk's east branch buffer in the band
on VSS. At 1.25 times the worst is a tile copy's cell, its supply pins' drop
in the top's analysis plus its own drop: 1.209% on VDD (``u_tile1``) and
1.161% on VSS (``u_tile2``), against 1.146% and 1.152% for the top's own
cells. The power document has every copy.

Drop is measured from the bumps as ideal feed points. The limits give the
whole 3% at 1.25 times the virus power to the cluster, 0.5% to a tile and
1.9% to the top at the virus power itself, because the levels' drops add.
The drop in the package, the bumps and the chip's supply to them therefore
comes on top of the cluster's 3%, and it is the chip's to budget. Where the
chip counts 3% from its own supply to the cluster's cells, its grid can take
only what the cluster leaves unused: 1.79% on VDD and 1.84% on VSS at 1.25
times the virus power. The IR maps of the hand-off show where the drop
lies.

Test
----

The cluster has 36 scan chains (``scan_in[35:0]``, ``scan_out[35:0]``): four
per tile (chains 4t to 4t+3), three for the top's ``clk`` logic (32 to 34)
and one for its ``cfg_clk`` logic (35). Shift runs at 10 ns on both clocks
with ``scan_en`` high and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizers, so the resets are driven from the pins in test. In
functional operation ``scan_en`` and ``test_mode`` are held low.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``
from the final layouts and the sign-off runs, which it reads and never
rebuilds (``make signoff`` comes first). The views of release 1.1 come from
runs 128 and 125 in the clean build of run 124: 59 files, written in 31 minutes
(runs/119-register-port-core-reset.rst). ``HANDOFF_RUN`` and
``HANDOFF_TILE_RUN`` name the sign-off runs of the cluster and the tile, and
``MANIFEST.txt`` lists every file with its size, its SHA-256 digest and the
stage and run that made it. The manifest is not written, and the make fails,
while any of the files is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - content
   * - ``gsd_tile.gds``, ``gsd_cluster.gds``
     - the final layouts, merged with the cells' layouts, and the cluster
       with its tiles
   * - ``gsd_tile.lef``, ``gsd_cluster.lef``
     - abstracts with every pin and the occupied layers blocked; the tile's
       supply pins are its M6 straps and the cluster's its M9 straps
   * - ``gsd_*_{SS,TT,FF}.lib``
     - timing models of each level at each corner, each written in a
       session of its own from the routed layout with the tree propagated;
       the cluster's reads the tile's model of the same corner
   * - ``gsd_tile.v``, ``gsd_cluster.v``
     - the routed netlists as sign-off timed them, without fill, decap and
       tap cells and without supply pins
   * - ``gsd_*_{SS,TT,FF}.spef``
     - sign-off's extraction of the final layouts; the kit has one set of
       extraction rules, so the three corners' files are the same
   * - ``gsd_*_{func,shift}_{SS,TT,FF}.sdc``
     - standalone constraints of each mode at each corner (below)
   * - ``ir/``
     - the IR maps of each level and rail at the virus load, and the table
       of worst drops and hot spots
   * - ``timing/``
     - sign-off's setup and hold reports of each level, mode and corner,
       with the worst paths of each path group

The standalone constraints are the project's constraints of the mode, with
every port budget that counts from the mean clock arrival written from the
clock pin instead: the late arrival at that corner is added to an input
delay and taken from an output delay for setup, and the early arrival for
hold. The file's head gives the arrivals that it uses and the register they
were read at. The numbers hold for one layout and one corner, which is why
each corner has a file of its own. ``make handoff`` reads each file back
alone on the handed-over netlist and parasitics and fails unless every
endpoint's setup and hold slack equals the slack under the project's own
constraints to 0.01 ps. Sign-off times the shift mode with clock-gate models
whose clock arcs carry no enable condition, and so do these checks. With the
kit's own models OpenSTA passes no clock edge through a gate whose SE input
is held at 1, and the registers behind it go untimed in shift.

The timing models hold the setup and hold checks of every input against its
clock, the clock-to-output delay of every output, the minimum period and
pulse width of each clock, its insertion as minimum and maximum clock tree
paths, and pin capacitances and transition limits. They are written without
a driving cell on the inputs, since the chip's own cells drive them. They
also hold combinational arcs from ``rst_n``, ``cfg_rst_n`` and ``test_mode``
to the handshake outputs, which sign-off does not time (the reset assertion
is asynchronous by design, and ``test_mode`` is static), because the model
writer leaves out path exceptions with ``-through`` or ``-to``. Those arcs
can only make the chip's timing tighter. The models carry no power, no
paths inside the block and no signal integrity, and the cluster's model
stands for the tiles by their own models.

Sign-off
--------

Release 1.1 (doc/release.rst) is the layouts of one clean rebuild (run
124): the tile, equal to that of release 1.0, and the top laid out again for
its register port. The tile was signed off by the ``make signoff`` of that
rebuild (run 125) and both levels with ``--release`` (runs 128 and 129). The
hand-off views come from runs 128 and 125
(runs/119-register-port-core-reset.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - state
   * - tile
     - SIGNOFF PASS (run 125, and run 129 with ``--release``): setup
       +18.2 ps at SS and hold +7.8 ps at FF in both modes, clocks and port
       skew, electrical rules, static drop 0.216%, DRC and LVS
   * - cluster
     - SIGNOFF PASS (run 128 with ``--release``): setup
       +11.9 ps at SS and hold +7.7 ps at FF in both modes, port registers
       within 21.2 ps (SS), 17.9 ps (TT) and 17.5 ps (FF) of the mean clock
       arrival, no pin over its slew limit, static drop 0.922%, DRC and LVS,
       the timing audits, the levels check against the tile's run and the
       goals (half duplicates 280.91 GB/s)
   * - both levels flat
     - setup at SS and hold at FF met in both modes, by the project's own
       flat timing script on the netlists and parasitics of runs 125 and
       128: func setup +11.9 ps (+38.5 ps across a tile edge), func hold
       +7.8 ps (+21.4 ps), shift hold +6.9 ps (+19.0 ps)
   * - sampled
     - sign-off's DRC deck runs on a sample of windows of 10 µm: 36 of the
       tile's 169 and 377 of the cluster's 1,881. Markers of the rules that
       the kit's own blocks break too are counted and not judged
   * - not checked
     - antenna rules (sign-off has none for this kit), DRC beyond the kit's
       rules in the flow, signal integrity, electromigration, and the chip's
       own package and bumps
