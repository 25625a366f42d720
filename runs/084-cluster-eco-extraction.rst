Runs 084 to 087: the top's ECO on sign-off's extraction
=======================================================

Runs 066 to 083 met the placement aim by dropping the mesh regions before the placement's
repair (+42.7 ps), but no routed top of that placement passed sign-off. The ECO aimed its hold
and slew repairs at the flow's own extraction, which read the band's long nets faster than
sign-off: the mesh input paths needed about 20 ps more hold than the flow saw, and the blanket
margin that covered it crowded the band's ends with hold buffers, whose long detours then
missed slew at sign-off on five pins (run 082).

Sign-off extracts with OpenROAD, on a database built from the DEF, with the platform's
resistance on each cut layer. Run 084 takes the same steps inside the flow
(``flow/cluster/extract.tcl``) and lets the ECO read that SPEF:

- first round (``eco1.tcl``): parasitics of the routed DEF, setup repair below +10 ps, hold
  repair below +8 ps with no extra margin at the mesh inputs, slew at 280 ps, then the changed
  nets routed again;
- second round (``eco.tcl``): parasitics of the first round's DEF, slew and hold once more,
  routed only if something changed;
- the final figures (``final_report.tcl``) read the extraction of the final DEF.

The placement is that of runs 069 to 081 (regions for global placement only, the allocator at
the band's middle). The machine was replaced before this run, so the tile and the top were
rebuilt from commit 25604db and this flow. The tile's flow reproduced run 038 to the last
figure, and its whole sign-off (run 085) ended in SIGNOFF PASS with the figures of run 058.

Run 084
-------

On the routed top, the two extractions disagree by 20 ps. The first round's repairs read
-3.4 ps setup and -13.9 ps hold on the DEF's extraction, and added 5,252 hold buffers (run 077
had 6,947 with its blanket margin, run 074 3,581 without it). The second round found no pin
over 280 ps and no hold below +5 ps, so it changed nothing. On that layout the flow's own
extraction gave setup -9.4 ps and hold +10.0 ps, and the DEF's extraction gave +10.5 ps and
+8.1 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - run 081
     - run 084
   * - placement, setup / hold at SS / FF (ideal clocks)
     - +42.7 / -0.0 ps
     - +42.7 / -0.0 ps (hold -0.009 ps)
   * - clock tree, setup / hold
     - +32.5 / +5.7 ps
     - +32.5 / +5.7 ps
   * - ECO hold buffers
     - 6,947
     - 5,252
   * - final, setup / hold (flow)
     - +4.0 / +3.4 ps (own extraction)
     - +10.5 / +8.1 ps (DEF's extraction)
   * - overflow after the last global route, router violations
     - 456, 0
     - 0, 0
   * - cell area, rows
     - 12,667.0 um2, 73.4%
     - 12,487.0 um2, 72.4%
   * - port registers from their mean, SS / FF (flow)
     - 25.3 / 21.5 ps
     - 26.7 / 23.5 ps
   * - insertion at SS, tile registers' spread
     - 595.7 ps, 17.9 ps
     - 606.6 ps, 15.9 ps

SLVT is 16.9% of the routed top's cells (own script).

Run 086: sign-off's slack and electrical checks
-----------------------------------------------

``signoff run signoff/gsd_cluster.toml --only slack,electrical`` on the run 084 layout agrees
with the flow within half a picosecond:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        45 of 45 items passed, 321 s
   figures: period_ns=0.909 setup_slack_ns=0.010855 hold_slack_ns=0.008108

Run 087: whole sign-off of the run 084 layout
---------------------------------------------

``signoff run signoff/gsd_cluster.toml -j 8 --record`` (98 minutes) ends in SIGNOFF OPEN, with
only the project's half-duplicate goal open. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45: setup +10.9 ps (func SS, inside the response allocator),
                      hold +8.1 ps (func and shift FF, mesh1_rsp_flit[241] into its receive register)
   PASS  electrical   13 of 13: 0 slew pins over, worst u_req_arb/rebuffer6341/A 0.2784 ns
                      (at most 0.32); 0 ports without a buffer
   PASS  clocks       16 of 16: port registers within 44.6 ps of their mean at SS (at most
                      45.45), 41.8 at TT, 40.5 at FF
   PASS  ir           drop/VDD 1.5271 % (at most 1.9), drop/VSS 1.2011 %
   PASS  drc          377 of the die's 1881 windows
   OPEN  goals        bench_half_duplicate_gbps: 271.14 (at least 280)
   SIGNOFF OPEN gsd_cluster (not signed off): 29 passed; open: goals

Against run 065 (the run 060 layout) the port registers' spread rose from 31.4 to 44.6 ps at SS,
less than a picosecond inside the limit. The latest register is ``g_tx[0].u_tx/flit_q[42]`` at
606.6 ps. The flow's spread report had read 26.7 ps, since it measured from the port
registers' own mean (582.0 ps) where sign-off measures from the mean of every register of
``clk`` (562.0 ps). The report now takes sign-off's reference and reads 44.6 ps at SS and
40.5 ps at FF on the same layout (the final DEF is unchanged to the byte), and 32.2 ps after
the tree, so routing and the ECO add about 12 ps. The balancing step still aims the early
port groups at the port registers' median. The drop on VDD rose from 1.12% to 1.53%, at a
hold buffer in the north port strip. Neither the spread nor the drop was worked on further.

Flat timing of both levels (own script, ``make -f scripts/analysis.mk flat-timing``) on the
netlists and parasitics of sign-off runs 085 and 087 meets setup and hold in both modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst slack
     - worst across a tile edge
   * - func, SS setup
     - +10.9 ps
     - +56.1 ps
   * - func, FF hold
     - +5.0 ps
     - +19.2 ps
   * - shift, SS setup
     - +249.2 ps
     - +8281.0 ps
   * - shift, FF hold
     - +6.1 ps
     - +15.9 ps
