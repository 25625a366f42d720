Design review
=============

The plan was reviewed by reading and arithmetic, with small queueing models
for throughput, by reviewers who had no part in it. Each finding below came
with a failing case, and the plan was fixed before the design work. A second
review of the plan later added S1 to S4. R24 to R26 record, in the same form,
the changes to the architecture made once the RTL and its first synthesis
were in, and R27 and R28 those made after the first placement of the top.
N1 to N14, in a table of their own at the end, come from the review of the
changes made for the half-duplicate goal. The table keeps each finding with
its fix and the test or run that covers it. Bench runs are named as the testbench names them
(``+test=NAME``), and model runs by their ``make`` target.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A tracker entry is held about 21 + L cycles. With 32 entries a mesh
       round trip above 11 cycles throttles every tile (265 GB/s at L = 16,
       188 at L = 30), and the slowest response sets the rate.
     - serious
     - Budget stated, request side kept short, testbench mesh within L ≤ 11,
       bound given to the chip in the integration notes. The RTL of commit
       35e6052 retires an index 20 + L cycles after acceptance and holds its
       entry 18 + L (R24, R27), so one index a cycle needs L ≤ 14. The
       cycle model keeps the workload at 281.2 GB/s or more up to L = 13.
       Since commit 5933b16 an index retires 14 + L cycles after acceptance
       and holds its entry 12 + L, so L ≤ 20, and the model keeps the
       workload at 281.3 GB/s or more up to L = 19. The half-duplicate goal
       keeps the bound given to the chip at L ≤ 11.
     - ``workload``; ``long_latency`` (fixed L = 20, figure against 281.6 ×
       32 / (18 + L) = 237.1, measured 237.10 GB/s on commit 35e6052; now
       against 281.6 × 32 / (12 + L) = 281.6, measured 276.92 GB/s on
       commit 0caa0b1)
   * - R2
     - The rule "lanes nearest the 37,000-cell estimate" picks 4 lanes once
       the tile passes about 44,400 cells, and 4 lanes give 140.8 GB/s.
     - serious
     - ``LANES`` stays 8; an off estimate corrects the planned size. The
       first synthesis gave 57,900 cells a tile, and the size was corrected
       (R25).
     - first synthesis record; ``workload``
   * - R3
     - Random bit patterns put NaN and infinity into the virus: after 156
       adds half the lanes are stuck at NaN, results depend on the order and
       the adders stop toggling.
     - serious
     - Virus data finite with a narrow exponent band; FP32 checked against
       the order-free bound, BF16 with exact data, specials in one-add runs.
     - ``workload`` (bound check and activity); ``formats`` (one add per lane
       for the special values)
   * - R4
     - At half duplicates every resource runs at 100%, and head-of-line
       blocking in the port queues held models to 215 to 230 GB/s with
       responses on random ports.
     - serious
     - The request names its port and the mesh answers on it; receive
       buffers of at least 6 flits for the 6-cycle credit loop (8 built, S1,
       R27).
     - ``half_duplicate`` and ``random_port`` (271.14 and 247.02 GB/s on
       commit 35e6052, 280.91 and 256.63 GB/s on commit 0caa0b1)
   * - R5
     - A core reset alone clears the cluster's credits while the routers keep
       theirs, so credits are lost, and an old response lands on a reused
       entry.
     - serious
     - ``rst_n`` is a link reset shared with the routers' ports; a response
       for an entry that is not waiting is dropped, its credit returned and
       counted.
     - ``credits`` (stale tags); ``model-messages`` (core reset and stale
       response); ``reset_core`` (core reset in mid-traffic)
   * - R6
     - A single-cycle FP32 add with rounding needs about 1,250 ps in RVT
       against about 760 ps available at SS.
     - serious
     - Two-stage add, write in cycle 11 of 12 (12 since R27, and in the RTL
       13 from commit 35e6052 until commit b5c1db6), forwarding at distance
       two to four, never one slot in consecutive cycles.
     - ``model-pipeline`` and its variant ``model-pipeline-back-to-back``;
       ``hazards`` (distances 1 to 5); placed timing at SS
   * - R7
     - The band's 1,576 east-west bus wires need 144% of the M4 and M6
       tracks of a 30 µm band, before the clock trunk and straps.
     - serious
     - Band sized from tracks with a cell-free wiring strip on M2, M4 and
       M6 at 70% use, 36.18 µm as built (R28); the trial route uses 23% to
       58% of its tracks.
     - trial global route of the top (overflow, congestion map; runs 012
       and 013)
   * - R8
     - A tile sized at 70% of the first netlist ends at 88 to 101% after the
       scan swap, the clock tree and hold repair.
     - serious
     - Tile sized from the scan-swapped area plus 10%, about 108 µm as
       planned and about 128 µm from the first synthesis, drawn at 129.06
       µm (R25).
     - utilization script on the routed tile
   * - R9
     - With one feed per bump the top's M8 and M9 alone take 1.4% against a
       1.6% share, while the tile uses 0.2% of its 0.8%.
     - serious
     - Shares re-split to 0.5% (tile) and 1.9% (top); each bump feeds every
       M9 strap of its net; M8 and M9 pitch set from the drop.
     - drop check of the sign-off run at both levels; IR maps
   * - R10
     - Fan-out from entry 0 serves entries 0 to 3 before 28 to 31 when a
       row's waiters straddle the tracker's wrap, and retirement stalls.
     - minor
     - Serve the response holding the oldest waiter first, and walk from
       the retire pointer.
     - ``credits`` (waiters in entries 28 to 3 and 30 to 5)
   * - R11
     - An operation whose write lands in the same cycle as a later read of
       its slot is outside a window of two to four cycles.
     - minor
     - Window defined over operations selected one to four cycles earlier.
     - ``model-pipeline`` and its variant
       ``model-pipeline-no-distance-four``; ``hazards``
   * - R12
     - 280 is 99.4% of the peak, so fill and drain in the measurement eat
       the margin.
     - minor
     - Stated steady-state window; each row's eight uses as consecutive
       indices.
     - ``workload`` (window printed with the figure)
   * - R13
     - A register read whose data register resets with the core returns a
       value the register never held.
     - minor
     - The ``clk`` side of the handshake resets from ``cfg_rst_n``; reads
       during a core reset give reset values, writes are dropped.
     - ``reset_core`` (core reset in each ``cfg_clk`` cycle of a register
       write and of a read); the unit bench ``regsplit`` (the core reset's
       fall taken at different edges by the port's ``clk``-side flops)
   * - R14
     - A ready flop that resets a few edges after ``rst_n`` falls can still
       accept a transfer.
     - minor
     - Handshake outputs gated by the asynchronous reset; clocks run in
       reset.
     - ``reset_core``, ``reset_cfg`` and ``reset_both`` (resets in
       mid-traffic and mid-handshake, accesses in the first cycle after);
       ``reset_both`` also in test mode, with both resets through the
       synchronizers' bypass
   * - R15
     - A core scratchpad write can race an RMW of the same slot, or be lost
       just after reset.
     - minor
     - Valid/ready port, ready low in reset and while an index is held,
       index ready low during an access.
     - ``scratchpad`` (during traffic, and a write and a read in the first
       cycles after a core reset)
   * - R16
     - A format write between two adds into one slot mixes FP32 and BF16.
     - minor
     - Applied only to an empty tile, otherwise refused with ``STATUS[1]``.
     - ``formats`` (refused write on a busy tile, applied write on an idle
       one)
   * - R17
     - A stale or repeated tag is added as a row.
     - minor
     - As R5; exactly-once delivery is a stated assumption on the mesh.
     - ``credits`` (tags never asked for, repeats right behind and later);
       ``model-messages-repeat-late``
   * - R18
     - Rows strided by four all fall into one bank when it is indexed by the
       low row bits.
     - minor
     - Bank from the XOR fold of the row's sixteen 2-bit groups.
     - ``credits`` (strided rows on tiles 2 and 3)
   * - R19
     - A shift-mode bound of one 10 ns period on the crossings breaks the
       0.909 ns limit.
     - minor
     - 0.909 ns in every mode.
     - sign-off run in shift mode
   * - R20
     - Holding ``scan_en`` by case analysis in the flow hides the shift
       paths behind clock gates from hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - shift-mode hold at FF in the sign-off run
   * - R21
     - With the top balanced to the tile clock pins, tile registers see the
       clock about 200 ps later, and a path within the tile's budget fails
       the cluster's.
     - minor
     - Top registers balanced to the tiles' registers.
     - flat timing script; the cluster's port checks
   * - R22
     - The locked cell counts were read as planned sizes.
     - minor
     - None: they are ceilings at twice the estimate on purpose; the planned
       sizes are in the specification, corrected at the first synthesis to
       57,900 and 38,600 cells (the top 40,100 on commit 35e6052).
     - first synthesis record
   * - R23
     - The tracker entry had no field for the last flag.
     - minor
     - Added to the tracker entry.
     - ``coreT_done_last`` checked in every bench run
   * - S1
     - At half duplicates two ports with responses for one tile at their
       buffer heads leave one port idle for the cycle, even when it holds a
       response for an idle tile; about 3.3 responses move a cycle (233
       GB/s).
     - serious
     - Each port offers any response it holds, and the crossbar matches
       ports to free tiles; receive buffers of 8 from the cycle model, in
       which the top then sustains four responses a cycle (281.6 GB/s with a
       tile that never limits). With the tile and top of commit 35e6052
       the model gives 271.6 GB/s and the testbench measures 271.14. The
       32-entry tracker, which holds every index 18 + L cycles, keeps the
       run below 280; about 38 entries would reach it (280.2 GB/s in the
       model), so the project goal stays a known miss. Since commits 5933b16
       and 0caa0b1 an entry is held 12 + L cycles and a coalescer entry is
       freed when its response is taken, and the goal is met with 32
       entries (280.3 GB/s in the model, 280.91 measured).
     - ``half_duplicate``; ``random_port``; the cycle model
   * - S2
     - ``cfg_rst_n`` falling just before a ``clk`` edge clears the
       acknowledge flop but not the request flop, which looks like a new
       request and repeats a write into a live register.
     - serious
     - ``cfg_rst_n`` synchronized in assertion and release into ``clk``
       before it resets the ``clk``-side handshake; crossing address and
       data unreset and held while loaded.
     - ``reset_cfg`` (cfg reset in each ``cfg_clk`` cycle of a write and of
       a read); crossing check of the sign-off run
   * - S3
     - A response still in the mesh when ``rst_n`` falls arrives after the
       reset, finds its entry reused for another row and is added as that
       row.
     - serious
     - ``RST_N_MIN`` longer than ``T_MESH_MAX`` = 256 cycles, router port
       discards arrivals while ``rst_n`` is low; the testbench mesh keeps
       distant responses travelling through the reset.
     - ``model-messages`` and its variant ``model-messages-reset-early``
       (counterexample: wrong row added); ``reset_core`` (responses still
       far away in the mesh at the fall of ``rst_n``)
   * - S4
     - An index in the skid buffer is not yet seen by the interlock, so a
       scratchpad read accepted the next cycle misses its row, and a write
       gets the row added afterwards.
     - serious
     - ``coreT_spm_ready`` low from index acceptance, skid buffer included,
       until retirement; same-cycle acceptance orders the scratchpad access
       first.
     - ``scratchpad`` (an access in the cycle after an index, and both in one
       cycle)
   * - R24
     - The planned tile misses the locked workload goal. With 4 tile
       response credits and a tracker hold of 21 + L the cycle model gives
       278.7 GB/s in the workload run and 249.8 at half duplicates.
     - serious
     - A 6-entry response buffer and 6 response credits a tile, and a hold
       of at most 19 + L. The RTL of commit 35e6052 holds an entry 18 + L
       cycles (R27), and the model gives 281.6 GB/s in the workload run.
       Since commit 5933b16 the hold is 12 + L.
     - ``workload`` (``FIGURE throughput_gbps``, 281.44 GB/s on commit
       35e6052, 281.42 on commit 0caa0b1); the cycle model
   * - R25
     - The first synthesis gives 57,900 cells a tile against the 37,000
       planned, so a 108 µm tile would be 89% full after the scan swap alone,
       and the outline and band follow from the wrong size.
     - serious
     - Tile side, outline, band strips and channels re-derived from the
       counts with the method of R8: about 128 µm tiles, drawn at 129.06
       µm, and the outline of R28. ``LANES`` stays 8 (R2).
     - utilization script on the placed tile; the top's trial global route
   * - R26
     - One clock gate per scratchpad row cannot serve the core port's
       64-bit writes without a hold multiplexer on each of the 8,192 storage
       flops: 29,201 cells against 12,413.
     - minor
     - One gate per 64-bit word of each row (128 a tile) and one on the
       read-data register.
     - ``scratchpad`` (word writes and reads back to back); synthesis of
       the scratchpad
   * - R27
     - In the first placement of the top (run 013) the one-cycle response
       match, made in the receive-register cycle, chains state from ports
       at both ends of the band, 565 µm apart, through about 670 ps of
       logic and misses by about 400 ps (−391 ps). The one-cycle request
       match with its flit select into the transmit registers misses by 259
       to 295 ps.
     - serious
     - Response allocator at the band's centre in the pipeline's spare
       cycle, from per-tile flit thresholds that each port registers there
       (tap register in cycle 4, write in cycle 12, the limit, which the RTL
       met only from commit b5c1db6 and missed by one cycle before). Request
       match registered at the centre, flit on the mesh pin in c + 3. Cost:
       one cycle each, a tracker hold of 18 + L, and half duplicates down
       from 276 to 271 GB/s. A split of the ports by side keeps 11 cycles
       but gives 237.0 GB/s at half duplicates. The hold is 12 + L since
       commit 5933b16.
     - cluster placement runs of commit 35e6052; ``half_duplicate``,
       ``random_port`` and ``long_latency`` (271.14, 247.02 and 237.10 GB/s
       on 35e6052, 280.91, 256.63 and 276.92 GB/s on 0caa0b1); the request
       path's unit bench (latency, fairness bound)
   * - R28
     - The planned 482 × 268 µm outline (1.8:1) cannot hold the placed
       129.06 µm tiles and a 65.34 µm band (two 13.5 µm cell strips and a
       36.18 µm wiring strip). At 1.8:1 the band would be 54 µm, and rows in
       the channels (run 011) spread the top between the tiles and overflow
       the trial route by 283,971 tracks.
     - serious
     - Outline 564.9 × 325.6 µm (1.73:1) with 129 µm tiles, channels of 9.6
       to 9.9 µm and rows only in the band's cell strips and the southwest
       entry (run 012). The integration notes give the outline, and it
       becomes a limit at RTL freeze.
     - floorplan check on the placed top (runs 012 and 013)

Review of the entry-release change
----------------------------------

The attempts on the half-duplicate goal changed the architecture: a tracker
entry is done when its operation enters the RMW unit (commit 5933b16), a
coalescer entry is freed when its response is taken (commit 0caa0b1), and
the accepted operation reads the scratchpad in its own cycle (commit
b5c1db6). A reviewer who had no part in these changes read the requirements
and the changed sections of the specification and the interface, and found
no fault in retirement order, exactly-once retirement, the release of a
coalescer entry on arrival or the scratchpad interlock. N1 to N14 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - A stream whose adds all go to one slot retires at most one index
       every two cycles, because one slot is never issued in consecutive
       cycles, and the throughput claim did not say so.
     - moderate
     - The architecture's rule stands. The specification (section
       Throughput) and the interface state the half rate (17.6 GB/s a tile).
     - ``hazards`` (every tile at least 0.5 index a cycle into one slot;
       each measures 0.500)
   * - N2
     - The chip bound L ≤ 11 was measured only with round trips spread over
       6 to 11 cycles, and "the workload holds up to L = 20" was contradicted
       by the fixed L = 20 figures.
     - moderate
     - The cycle model was run at fixed round trips and other spreads. The
       workload needs every response within 19 cycles, and the half-duplicate
       goal a spread no wider than 6 to 11 cycles or a fixed round trip of 18
       or less (specification, section Tracker round trip; integration notes).
     - ``python3 model/xbar_model.py --latency``
   * - N3
     - The long-latency check seemed to use the lifetime (14 + L) where the
       formula needs the hold (12 + L), and at L = 20 the formula is capped at
       the peak, so the run no longer tests it.
     - moderate
     - The testbench already takes the two cycles before the entry is taken
       off the lifetime; the specification now says so. The run moves to
       L = 30, where the formula binds, and fails if the measured hold no
       longer exceeds the tracker.
     - ``long_latency`` (214.51 GB/s against 214.57 on commit eceae4c)
   * - N4
     - The expected bands are wide, the half-duplicate band's lower edge lies
       below the goal, and the figures divide by 0.909 ns, so the peak reads
       281.63 GB/s.
     - minor
     - The bands stay at the model's figure with 1.5% either way, since the
       goal itself is judged by sign-off's goals check at 280 GB/s. The
       specification states the 281.63 GB/s peak.
     - ``half_duplicate`` and sign-off's goals check
   * - N5
     - ``READY_RETURN_MAX`` has no margin at ``LANES`` = 4, and was exceeded
       by one cycle between commits 5933b16 and b5c1db6 without a failing test.
     - minor
     - Met from the last retirement in both builds since b5c1db6 (one cycle
       to spare at 8 lanes, none at 4). Accesses offered at d + 1 and d + 4
       after the last retirement d must be taken by d + ``READY_RETURN_MAX``.
       A four-lane copy of the run passed once; the bench builds 8 lanes only.
     - ``scratchpad``
   * - N6
     - The throughput figures were from commit 0caa0b1, and b5c1db6 had no
       synthesis, timing or throughput run.
     - minor
     - The testbench, the tile's flow and both levels' sign-off were run on
       the RTL of b5c1db6 (runs 094 and later).
     - every bench run; runs/088-entry-release.rst
   * - N7
     - If a lookup could still hit an entry in the cycle its response is
       taken, its waiter bit would miss the copy into the response buffer,
       the index would never retire, and the tile would stop.
     - minor
     - The RTL already excludes that entry from the compare. A message-model
       variant allows the hit and must lose a waiter.
     - ``make model`` (variant hit at arrival)
   * - N8
     - The pipeline model forwarded at distance 2 in a way that neither the
       plan nor the RTL uses.
     - minor
     - The model now compares in cycle 8 and forwards the second add stage's
       output at distance 2, as the RTL does.
     - ``make model``; ``hazards``
   * - N9
     - The 12-cycle pipeline term of ``RST_N_MIN`` does not clear a flit
       parked in a buffer.
     - minor
     - Every valid bit on the request and response paths resets
       synchronously two edges after the fall; the specification says the
       flits are cleared, and keeps the 12 cycles as margin.
     - ``reset_core``, ``reset_both``
   * - N10
     - Stale detection is narrower now that a freed entry can be allocated
       again from p + 2, and the rule that an allocation loads the waiter mask
       with the new waiter alone was not written down.
     - minor
     - Both rules are stated (specification, section Coalescer), and the
       integration notes require a mesh that never duplicates a response.
       A freed entry must be allocated again for a new row of its bank, its
       request on the mesh pin 10 cycles after the old response.
     - ``hazards`` (entry reuse probe and read-back)
   * - N11
     - The interface did not state that ``coreT_done_last`` is low outside a
       retirement.
     - editorial
     - Stated in the interface, section Index port and retirement.
     - every bench run (done_last check)
   * - N12
     - The two documents defined Waiting from the request and from the
       allocation, which decide differently for a repeat that arrives in the
       cycle after an allocation.
     - minor
     - Both define it from the allocation, as the RTL does.
     - no test yet: a repeat timed to the cycle after a reallocation was not
       written, since the documents agreed only after the testbench work
   * - N13
     - Two unit tables did not add up to their totals.
     - editorial
     - Totals corrected, and the cells that the records do not place are
       named.
     - none
   * - N14
     - The 0.6% loss was placed in fill and drain, which the window leaves
       out, and the 12-cycle limit was called the specification's.
     - editorial
     - Reworded.
     - none
