Release 1.1
===========

Release 1.1 of the gather-scatter DMA cluster is commit e9f8508. Its design files and scripts
are those of commit 53b0f98, from which one clean ``make signoff`` rebuilt ``gsd_tile`` and
``gsd_cluster``, with the sign-off configuration of commit 09ee70e and the record of commit
e9f8508. Every figure on this page comes from one fresh clone with ``build/`` a link to an
empty folder, and names its run. runs/119-register-port-core-reset.rst is the record of these
runs.

Among the design files it differs from release 1.0 (commit df8a63e) in the top's register
port alone. The port reads
the core reset through one synchronizer, so an access that meets a core reset completes within
``REG_ACK_MAX``, and a read of ``ID`` at 0x000 to 0x003 during a core reset returns the
constant. The tile is the same, and the top was laid out and signed off again. The documents
now give the throughput over 100 seeds and the rules that the interface had left open.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - content
   * - RTL
     - ``rtl/``, frozen at commit e00bf5d and changed after it only for the half-duplicate
       goal and the review finding that came with it (commits 5933b16, 0caa0b1, b5c1db6) and
       for the register port at a core reset (commit 2f17025)
   * - ``gsd_tile``
     - the hardened tile, 129.06 µm square, 66,909 placed cells (58,374 synthesized),
       68.9% utilization, routed on M1 to M6 with its supply pins on M6
   * - ``gsd_cluster``
     - the top, 564.948 × 327.780 µm, with eight copies of the tile and 73,209 placed cells
       of its own (40,562 synthesized), 506,484 cells in all; power on M8 and M9 from 77
       bumps
   * - hand-off views
     - ``make handoff`` after ``make signoff``: GDS, LEF, Liberty at SS, TT and FF, routed
       netlists, SPEF, standalone constraints of each mode and corner, IR maps and sign-off's
       timing reports of both levels, with a manifest (integration notes, section Hand-off
       views). Nothing of it is committed but the manifest's generator, the pictures and
       excerpts of the reports
   * - documents
     - the specification, the interface, the integration notes, the power document, the
       design review, the protocol models' notes and this page

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - number
     - verdict
   * - clean rebuild of both levels (``make signoff``, flow)
     - 124
     - both levels to GDS in 19 minutes; the flow gate passed on both (tile +12.3 ps setup,
       +8.0 ps hold; top +11.6 ps, +7.8 ps, overflow 0, no router violation, no pin over its
       slew limit)
   * - tile sign-off with ``--record``
     - 125
     - SIGNOFF PASS, 27 checks
   * - top sign-off with ``--record``
     - 126
     - SIGNOFF FAIL: 29 checks passed, ``structure`` failed on ``reg_addr[1:0]``, inputs that
       the port ignores and the configuration did not list; its figures are the record
   * - top's structure check alone, after commit 09ee70e
     - 127
     - PASS, 7 of 7 items
   * - top sign-off with ``--release``
     - 128
     - SIGNOFF PASS, 31 checks, the record compared and met, ``levels`` on run 125
       (110 minutes, beside the CI trial and run 129)
   * - tile sign-off with ``--release``
     - 129
     - SIGNOFF PASS, 28 checks, the record compared and met (23 minutes)
   * - own checks on runs 125 and 128
     - 124
     - flat timing met in both modes (func setup +11.9 ps, func hold +7.8 ps, shift setup
       +276.0 ps, shift hold +6.9 ps); clock report within its limits (insertion 603.1 ps
       against 650, skew across the tiles 54.7 ps against 120, tile clock pins within 24.7 ps
       against 30); IR table within 3% for every copy and the top at 1.25 times the virus
       power (worst 1.209%, ``u_tile1`` VDD); scan flush of both routed netlists (4 chains of
       the tile, 36 of the cluster); SLVT share 5.9% (tile) and 17.4% (top) routed
   * - hand-off (``make handoff``)
     - 125, 128
     - 59 files with their manifest in 31 minutes; each standalone constraint file gave every
       endpoint's setup and hold slack within 0.0088 ps of the project's own constraints

Known limits
------------

- Round trip. The full rate needs every response within 19 cycles of its request, and the
  half-duplicate goal needs round trips no wider than 6 to 11 cycles or fixed at 16 at most
  (specification, section Tracker round trip). A longer round trip lowers the rate as
  281.6 × 32 / (12 + L) GB/s.
- Rate of single runs. The half-duplicate goal is met by the mean of 100 seeds (280.52 GB/s),
  and 12 of those 100 single runs lie below 280 GB/s, the lowest at 278.49. Seven of the
  random-port runs lie outside 253 to 261 GB/s (specification, section Throughput).
- Mesh. The mesh must deliver each response exactly once; a repeated response is taken as
  the row of the next request of its entry (integration notes, section Mesh assumptions).
- Resets. ``rst_n`` must stay low for 272 ``clk`` cycles and ``cfg_rst_n`` for 4 ``cfg_clk``
  cycles. After the last ``coreT_done_valid`` pulse the scratchpad port's ready returns
  within ``READY_RETURN_MAX`` (8 cycles) with one cycle to spare at ``LANES`` = 8 and none
  at ``LANES`` = 4 (specification, section Core-side ports). The tiles' ready and valid
  outputs to the cores fall with ``rst_n`` asynchronously.
- Register address. ``reg_addr[1:0]`` are ignored and drive no logic.
- Timing models. The Liberty views carry no power, no paths inside the block and no signal
  integrity; they hold combinational arcs from the resets and ``test_mode`` to the handshake
  outputs that sign-off does not time (integration notes, section Hand-off views).
- Parasitics. The kit has one set of extraction rules, so the three corners' SPEF are the
  same.
- Hold buffers. The top's ECO adds 5,913 hold buffers, many on scan inputs.
- IR hot spots. Local peaks at the top remain at the band's west end (VDD, 8.02 mV at 1.25
  times the virus power), at the east branch buffer of the clock trunk (VSS, 8.06 mV) and at
  the delay buffers in front of the band-0 north clock root (VDD, 7.90 mV). All are within
  their limits; none was cleared (power document, section Hot spots).
- Setup margin. The top meets setup at SS by 11.9 ps at sign-off, on the response
  allocator's match path.

Skipped, waived or unmet
------------------------

- Not checked: antenna rules (sign-off has none for this kit), signal integrity,
  electromigration, and the chip's package and bumps. LVS traces the GDS's metal and vias to
  the cells' pins and extracts no device, since the kit has no LVS deck.
- Sampled: sign-off's DRC deck runs on a sample of 10 µm windows, 36 of the tile's 169 and 377
  of the cluster's 1,881; markers of the 11 (tile) and 18 (cluster) rules that the kit's own
  blocks break too are counted (26,867 and 1,078,447) and not judged.
- Not compared: sign-off's RTL equivalence compares outputs with ``scan_en`` and
  ``test_mode`` low and leaves the scan outputs out; scan shift is checked by the project's
  scan flush. At the top, 32 of 55,404 compare points rest on 20,000 random cycles rather
  than a proof.
- Mutants: three mutants survive at the top and are proved equivalent by ``make
  mutant-proofs``; sign-off did not try survivors for differences that no output uses.
- Power: activity comes from a simulation without cell delays, so glitch power is left out.
- Register port: the unit bench ``regsplit`` splits only the port's own flops and copies
  ``port_state_q`` whole, no test shows the removed mask on the returning register valids,
  and the cluster bench allows 64 ``cfg_clk`` cycles for ``reg_ack`` near a core reset rather
  than ``REG_ACK_MAX``.
- Waived: nothing. Unmet: nothing in the targets table of the README.
- The review finding N12 of the entry-release review has no directed test.
