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

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - outline
     - 564.948 × 327.780 µm (1.72:1), with the tile at 129.06 µm square;
       fixed at RTL freeze (the plan's 482 × 268 µm at 1.8:1 assumed
       37,000 cells a tile)
   * - mesh ports 0 and 1
     - west edge, along the central band, on M2, M4 and M6
   * - mesh ports 2 and 3
     - east edge, along the central band, on M2, M4 and M6
   * - core side of tiles 0 to 3
     - south edge, at each tile's column (tile t at column t mod 4, west to
       east)
   * - core side of tiles 4 to 7
     - north edge, at each tile's column
   * - register port, ``clk``, ``cfg_clk``, resets, test
     - southwest corner
   * - routing layers
     - the cluster routes signals up to M7; M8 and M9 carry power only, and
       the chip routes no signal over the cluster

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ports
     - budget assumed at the cluster boundary
   * - ``mesh*``
     - 360 ps input and output delay on ``clk``; the routers abut and
       register at their edge
   * - ``core*``
     - 450 ps input and output delay on ``clk``
   * - ``reg_*``
     - 4.5 ns input and output delay on ``cfg_clk``
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous assertion, at the pin within 180 ps of the clock edge at
       the ``clk`` or ``cfg_clk`` pin; release timed by the cluster's own
       reset synchronizers; in test, 180 ps after the mean clock arrival
       like the scan data
   * - ``scan_en``, ``test_mode``
     - static in functional operation

Clocks
------

``clk`` (909 ps) enters at the southwest corner from the chip spine.
Insertion delay from the ``clk`` pin to the registers of the farthest tile
(northeast) is at most 650 ps, to match the neighbouring clusters, and skew
across the tiles' registers is at most 120 ps. The top's registers are
balanced to the tiles' registers. ``cfg_clk`` (10 ns) is asynchronous to
``clk`` and needs no phase relation to it. Both clocks must run during reset.
In scan shift both run at 10 ns.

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
       response comes back on that port
   * - exactly-once delivery
     - each request gets exactly one response, with the request's tag
       unchanged; a repeated response can be added as the wrong row once
       its entry has been reused
   * - any order
     - responses may return in any order, on one port and across ports
   * - round trip for full rate
     - L ≤ 11 ``clk`` cycles for every response, where L counts from the
       cycle the request is valid at ``meshP_req_flit`` to the cycle the
       response is valid at ``meshP_rsp_valid``; it bounds the slowest
       response, not the average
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

A tile holds a tracker entry for 18 + L cycles without contention, and it
has 32. The bound L ≤ 11 leaves the rest for queueing when the mesh is busy.
In the cycle model the workload run keeps 281.2 GB/s or more up to L = 13
and falls to 279.1 GB/s, below its goal, at L = 14. With a fixed L above 14
each tile runs at 32 / (18 + L) of its peak, so the cluster gives 281.6 × 32
/ (18 + L) GB/s, for example 237.1 GB/s at L = 20. Requests spread over all
four ports, and the mesh must carry four requests and four responses a cycle
for the full rate at half duplicates.

Register port
-------------

The register port is a four-phase req/ack handshake on ``cfg_clk`` with a
12-bit byte address. The requester keeps ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, waits for ``reg_ack`` to
fall before the next request, and holds ``reg_req`` low while ``cfg_rst_n``
is low. An access takes about 5 and at most 8 ``cfg_clk`` cycles each way.

Power
-----

Power enters through bumps on a 50 µm pitch over the whole cluster,
alternating VDD and VSS, 77 in all (11 by 7). Each bump lands on the
cluster's M9 straps of its own net. Static IR drop inside the cluster stays within 3%
of the supply per rail at 1.25 times the power-virus power (0.5% in a tile
and 1.9% in the top at the virus power), measured from the bumps as ideal
feed points. The package and the chip's bump grid are outside this budget.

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

The Makefile builds every view from the repository's own checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - ``gsd_cluster`` with the eight tiles merged, and ``gsd_tile``
   * - LEF
     - abstracts of ``gsd_cluster`` and ``gsd_tile`` (pins, blockages, power
       pins on M9 and M6)
   * - Liberty
     - timing models of ``gsd_cluster`` and ``gsd_tile`` per corner (SS,
       FF and TT), each written in a session of its own
   * - netlist
     - routed Verilog netlists of both levels, scan stitched
   * - SPEF
     - extracted parasitics of both levels per corner
   * - SDC
     - constraints of both levels for the functional and the shift mode

Figures that rest on an abstract of the tile are marked as such in the
timing reports that come with the views.
