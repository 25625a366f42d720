Runs 059 to 065: port registers balanced, port buffers kept, the port strips' supply
===================================================================================

Run 059 is a whole sign-off of the run 056 layout (commit 21473ed, ``-j 9``). It was stopped
in DRC, after the flow of run 060 was ready, so it has no verdict. What it judged:

.. code-block:: text

   FAIL  ir           drop/VDD: 3.7971 % (at most 1.9), 26.6 mV at hold63428 (350.973, 326.7)
                      drop/VSS: 2.3881 % (at most 1.9), 16.7 mV at input369 (352.377, 0.27)
   OPEN  electrical   slew (rst_n_trunk1_buffer/A 0.5398 ns) and 34 ports without a buffer, as in run 057
   PASS  slack, and every other check up to mutants and routing

Both worst points lie in the port strips, in the middle of a tile column. Only one M8 strap
crosses each strip, VSS in the north and VDD in the south, so the other net's via stacks in
the strip reach no M8, and its rails there were fed from the channels alone, about 130 um
apart.

Run 060 changes the flow in four places:

- Grid: each rail in a port strip has an M6 strap along it, as tall as the stacks' landing
  pads (0.054 um; a strap of the via's 0.032 um made non-rectangular M6, which the router's
  check refused in 856 places), with a via to every M7 strap of its net that crosses it,
  the tiles' dense straps among them: 402 vias on VDD and 199 on VSS.
- Port buffers: timing repair took out 34 port buffers at placement. An ECO step now gives
  every port without a buffer one at its pin (one port in run 060), and the top's scan ports,
  which stitching connects after buffer_ports has run, get theirs at placement. Keeping every
  input's buffer at its pin through repair (the repair's own option) was tried first and
  crowded the band's west end so that global route overflowed by 1,676 tracks in the west
  channel; holding the buffers where global placement put them left the ports 242 ps short
  after placement.
- rst_n trunk: stations every 55 um up the west channel from the pin to the band, and stations
  inside a mesh region join its group (the legalizer had moved the first band station from
  60 um to 160 um, out of the region).
- Port registers: after the trees are built, each leaf buffer whose port registers all arrive
  early gets buffers of about 20 ps in front of it, two rounds, up to the median of all port
  registers (77 buffers on 35 leaves). A first version that took buffers higher in the tree,
  and counted the resets' and scan enable's registers as port registers, delayed whole
  branches by 145 ps and was stopped.

.. list-table::
   :header-rows: 1

   * - stage
     - run 056
     - run 060
   * - placement, setup at SS (ideal clocks)
     - -158.7 ps
     - -147.1 ps
   * - clock tree, setup / hold
     - +45.8 / +5.8 ps
     - +38.1 / +5.6 ps
   * - final, setup / hold (flow)
     - -0.1 / +4.8 ps
     - +13.1 / +5.9 ps
   * - router violations, overflow
     - 0, 11
     - 0, 3
   * - port registers from their mean, SS / FF (flow)
     - 97.9 / 62.1 ps
     - 36.0 / 22.2 ps
   * - insertion at SS, skew across the tiles' registers
     - 572.3 ps, 14.4 ps
     - 573.1 ps, 13.1 ps

Run 061 is the whole sign-off of the run 060 layout, recorded (``-j 12``, 90 minutes, most of
it in the timing audits of the two slow-corner sessions). It ends in SIGNOFF FAIL, but every
failing item is a pending row that nothing fails under any more: the run read the pending list
of commit 21473ed, which still named the DRC, port skew, port buffer, slew and levels items.

.. code-block:: text

   FAIL  electrical   pending/port_buffers, pending/slew/*: nothing fails under the pending row
                      slew/func/SS: 0 pins over; worst load_slew20424/A 0.2774 ns (at most 0.32)
                      port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  slack        setup/func/SS: 0.030357 ns, u_rsp_xbar/u_alloc/credit_in_q[3] to g_rx[1].u_rx/pick_q[6]
                      hold/func/FF: 0.002863 ns, mesh1_rsp_flit[34] to g_rx[1].u_rx/rx_data_q[34]
   PASS  ir           drop/VDD: 1.1154 % (at most 1.9); drop/VSS: 1.2881 %, 9.02 mV
   FAIL  drc          pending/*: nothing fails under the pending row (deck: 258 rules, 377 windows, 0 markers judged)
   FAIL  clocks       pending/port_skew/*: nothing fails under the pending row
                      port_skew/func/SS/clk: 0.031402 ns (at most 0.04545); 0 of 1625 port registers over
                      port_skew/func/FF/clk: 0.027615 ns; slew/func/TT: 35.956 ps (at most 60)
   FAIL  levels       pending/*: nothing fails under the pending row (gsd_tile: run 058 says PASS)
   OPEN  goals        bench_half_duplicate_gbps: 271.14 (at least 280)
   PASS  lock, rebuilt, placement, size, structure, design, bench, equiv, crossings, coverage,
         grid, parasitics, corners, macros, gatesim, rtl, power, mutants, lvs, routing,
         constrained, exceptions, sdc

The pending list of the next commit drops those rows. Flat timing of both levels on the run 060
layout (``make -f scripts/analysis.mk flat-timing FLAT_STAGE=final``) meets setup at SS and hold
at FF in both modes: +77.8 ps setup and +13.2 ps hold across the tile boundary in func, +9.9 ps
hold in shift.

Run 062 tried the placement's repair with area priced lower and the ends within reach closed
(``set_opt_config -area_per_period 10 -close_reachable 1``): placement -94.8 ps, but the tree
left +17.7 ps, global route -52.7 ps and the routed top -5.6 ps with an overflow of 40.
Rejected; the flow stays as in run 060.

Runs 063 and 064 looked for the cause of the placement's miss. Its worst paths ran from a mesh
port to its receive register or from a transmit register to its port, 30 to 50 um apart, through
buffers 125 um away in the band: the legalizer keeps every cell outside a group out of a group's
region, and the mesh units' regions stayed in place through the placement's repair, so the
repair's buffers on those nets went outside them. The tree stage drops the regions first, which
is why the tree's repair closed these paths. With the regions dropped right after global
placement, placement ended at +43.7 ps (run 063, with the port registers also held to the band's
first 30 um) and +56.1 ps (run 064, without). Both were taken to GDS: in run 063 the ECO's router
left 34 violations in the response allocator, two rounds of clearing their nets' wires left 13,
and extraction refused the shorts; run 064 routed clean but ended at -24.5 ps setup with an
overflow of 668 after its last global route, against +13.1 ps and 3 for run 060. Global route's
repair recovered less in both (-70.2 and -108.9 ps after it, against -11.3 ps in run 060). The
flow keeps the run 060 order, and the placement's slack stays open in the pending list. The
ECO's rounds of clearing and routing again stay in the flow; in run 060 they do not run.

Run 065 repeats the whole sign-off of the run 060 layout with the pending list of commit
29c0a09 (``-j 6``, 81 minutes, recorded): SIGNOFF OPEN.

.. code-block:: text

   PASS  slack        45 of 45: setup 0.030357 ns (func SS), hold 0.002863 ns (func FF)
   PASS  clocks       16 of 16: port_skew/func/SS/clk 0.031402 ns (at most 0.04545), 0 of 1625 over
   PASS  electrical   13 of 13
   PASS  ir           drop/VSS 1.2881 % (at most 1.9)
   PASS  drc          3 of 3 (258 rules, 377 windows)
   PASS  levels       gsd_tile: run 058 says PASS
   OPEN  goals        bench_half_duplicate_gbps: 271.14 (at least 280)
   SIGNOFF OPEN gsd_cluster (not signed off): 29 passed; open: goals
