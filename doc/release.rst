Release 1.0
===========

Release 1.0 of the gather-scatter DMA cluster is commit df8a63e. Its design files and scripts
are those of commit 59f3124, from which one clean ``make signoff`` rebuilt ``gsd_tile`` and
``gsd_cluster`` and signed both off; df8a63e adds the flat-timing target that runs two
sessions at a time (commit 0b90c64) and the record of the sign-off runs. Every figure on this
page comes from one fresh clone with ``build/`` a link to an empty folder, and names its run;
runs/114-release.rst is the record of these runs.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - content
   * - RTL
     - ``rtl/``, frozen at commit e00bf5d and changed after it only for the half-duplicate
       goal and the review finding that came with it (commits 5933b16, 0caa0b1, b5c1db6)
   * - ``gsd_tile``
     - the hardened tile, 129.06 µm square, 66,909 placed cells (58,374 synthesized),
       68.9% utilization, routed on M1 to M6 with its supply pins on M6
   * - ``gsd_cluster``
     - the top, 564.948 × 327.780 µm, with eight copies of the tile and 73,752 placed cells
       of its own (40,585 synthesized), 506,502 cells in all; power on M8 and M9 from 77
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
     - 114
     - both levels to GDS in 20 minutes; the flow gate passed on both (tile +12.3 ps setup,
       +8.0 ps hold; top +29.4 ps, +5.5 ps, overflow 0, no router violation, no pin over its
       slew limit)
   * - tile sign-off with ``--record``
     - 115
     - SIGNOFF PASS, 27 checks
   * - top sign-off with ``--record``
     - 116
     - SIGNOFF PASS, 30 checks, ``levels`` on run 115
   * - tile sign-off with ``--release``
     - 117
     - SIGNOFF PASS, 28 checks, the record compared and met (17 minutes)
   * - top sign-off with ``--release``
     - 118
     - SIGNOFF PASS, 31 checks, the record compared and met, ``levels`` on run 115
       (87 minutes)
   * - own checks on runs 115 and 116
     - 114
     - flat timing met in both modes (func setup +18.2 ps, func hold +6.1 ps, shift setup
       +293.5 ps, shift hold +4.0 ps); clock report within its limits (insertion 607.6 ps
       against 650, skew across the tiles 46.6 ps against 120); IR table within 3% for every
       copy and the top at 1.25 times the virus power (worst 1.794%, the top's own VSS);
       scan flush of both routed netlists (4 chains of the tile, 36 of the cluster); SLVT
       share 5.9% (tile) and 15.2% (top) routed
   * - hand-off (``make handoff``)
     - 115, 116
     - 59 files with their manifest in 29 minutes; each standalone constraint file gave every
       endpoint's setup and hold slack within 0.0088 ps of the project's own constraints

The first ``make signoff`` of this clone failed after both SIGNOFF PASS verdicts, in its own
flat timing: its four sessions ran side by side, and the machine's out-of-memory handler
killed one (status 137). Commit 0b90c64 runs two at a time, and the rest of ``make signoff``
ran in the same build on that commit; the layouts and the sign-off runs were not redone.

Known limits
------------

- Round trip. The full rate needs every response within 19 cycles of its request, and the
  half-duplicate goal needs round trips no wider than 6 to 11 cycles or fixed at 16 at most
  (specification, section Tracker round trip). A longer round trip lowers the rate as
  281.6 × 32 / (12 + L) GB/s.
- Mesh. The mesh must deliver each response exactly once; a repeated response is taken as
  the row of the next request of its entry (integration notes, section Mesh assumptions).
- Resets. ``rst_n`` must stay low for 272 ``clk`` cycles and ``cfg_rst_n`` for 4 ``cfg_clk``
  cycles. After the last ``coreT_done_valid`` pulse the scratchpad port's ready returns
  within ``READY_RETURN_MAX`` (8 cycles) with one cycle to spare at ``LANES`` = 8 and none
  at ``LANES`` = 4 (specification, section Core-side ports).
- Timing models. The Liberty views carry no power, no paths inside the block and no signal
  integrity; they hold combinational arcs from the resets and ``test_mode`` to the handshake
  outputs that sign-off does not time (integration notes, section Hand-off views).
- Parasitics. The kit has one set of extraction rules, so the three corners' SPEF are the
  same.
- Hold buffers. The top's ECO adds 7,779 hold buffers, many on scan inputs.
- IR hot spots. Three local peaks at the top remain: the southwest corner rows (VSS, 12.56 mV
  at 1.25 times the virus power, 1.794%), the band's west end (VDD, 9.36 mV) and the delay
  buffers in front of the band-0 north clock root (VDD, 7.09 mV). All are within their
  limits; none was cleared (power document, section Hot spots).

Skipped, waived or unmet
------------------------

- Not checked: antenna rules (sign-off has none for this kit), signal integrity,
  electromigration, and the chip's package and bumps. LVS traces the GDS's metal and vias to
  the cells' pins and extracts no device, since the kit has no LVS deck.
- Sampled: sign-off's DRC deck runs on a sample of 10 µm windows, 36 of the tile's 169 and 377
  of the cluster's 1,881; markers of the 11 (tile) and 18 (cluster) rules that the kit's own
  blocks break too are counted (26,867 and 1,074,194) and not judged.
- Not compared: sign-off's RTL equivalence compares outputs with ``scan_en`` and
  ``test_mode`` low and leaves the scan outputs out; scan shift is checked by the project's
  scan flush. At the top, 32 of 55,410 compare points rest on 20,000 random cycles rather
  than a proof.
- Mutants: three mutants survive at the top and are proved equivalent by ``make
  mutant-proofs``; sign-off did not try survivors for differences that no output uses.
- Power: activity comes from a simulation without cell delays, so glitch power is left out.
- Waived: nothing. Unmet: nothing in the targets table of the README.
- The review finding N12 of the entry-release review has no directed test.
