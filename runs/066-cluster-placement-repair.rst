Runs 066 to 083: the top's placement repair outside the regions, tried and not yet taken
========================================================================================

Run 060 left the top's setup after placement at -147.1 ps with ideal clocks, against the aim of
about 5% of the period (-45 ps). The tree stage closed those paths, and the routed top met
setup, but three attempts at the placement figure (runs 062 to 064) had failed. Runs 066 to 071,
073, 074, 076, 077, 079 to 081 and 083 take the whole top flow from placement to GDS (about 10
minutes a run at 4 and 8 threads); runs 072, 075, 078 and 082 are whole sign-offs. Each run's
stage figures are in ``runs.csv``.

None of it is in the flow of this commit, which stays the run 060 flow with its sign-off (run
065): the placement met its aim from run 067 on, but no routed top of the new placement passed
sign-off in this session (see the outcome at the end).

Run 066: repair cells joined to the regions
-------------------------------------------

The worst paths of run 060 after placement ran from a mesh port into its receive register, 140
um along the band, through the port's first buffer at (2.6, 38.6), 137 um down the west
channel, and the port buffer at the region's east edge. Neither was a member of the mesh
unit's region, and the legalizer keeps every cell outside a group out of a group's region. Run
066 put the mesh ports' buffers into their side's region before global placement, and every
repair cell that lay inside a region into its group before each legalization: 1,584 port
buffers and 2,908 cells after the electrical repair. The mesh port paths closed, but placement
still ended at -141.1 ps, now from the receive units' pick registers to the crossbar taps.
Probes around the repair showed the cause: ``repair_timing`` moves and legalizes cells itself.
It took the electrical repair's ``g_rx[0].u_rx/load_slew22557`` from (196.1, 183.1) to
(7.8, 39.7), out of the region, 100 um from its driver, before any script could act.
Rejected.

The routed run 066 showed a fault of the ECO stage: final setup -140.1 ps at a tile output,
``u_tile0/req_addr[59]``, whose wire had a slew miss. The ECO's slew step put the buffer at
the driver's location, which for a tile is the tile's corner, 90 um from the pin, and a second
round of the same step added another there. The step now takes the pins' own locations (the
average of their shapes). On the same routed run 066 (run 066b, the ECO alone again), setup
went from -139.5 to -9.1 ps after the ECO.

Run 067: regions dropped before the repair
------------------------------------------

As in run 064, the mesh units' regions go right after global placement and stitching, before
the repair, with the ECO fix in: placement +42.5 ps, the tree +32.7 ps, global route -60.0 ps
after its repair, the routed top -17.4 ps with an overflow of 13. The worst paths after
routing ran from the response allocator, whose 20 logic levels sat 54 um east of the band's
middle (its cells' median at x = 337 um against 282 um), into the west receive units' pick
registers, 180 um away. The same placement read from the tree's estimate to the global routes
showed why these paths are where the flow loses: the long band nets route 1.3 to 2.8 times
their half perimeter (for example 86 um of route, 50 of them on M7, for a net of 31 um) and
the clock's latency grows by 125 to 150 ps, so a path with more than 60 ps to spare after the
tree read -161.6 ps after the first global route.

Run 068: the committed flow with the ECO fix
--------------------------------------------

The run 060 flow with only the ECO fix: placement -147.1 ps as before, routed +12.4 ps setup,
+6.0 ps hold, overflow 4 (run 060: +13.1, +5.9, 3). The fix moved a few of run 060's slew
buffers.

Run 069: the allocator placed at the band's middle
--------------------------------------------------

Run 067 with one more region, for global placement only: the allocator's 2,002 cells in a box
70 um wide and 20 um tall at the middle of the band's south edge, between tile columns 1 and 2,
where its four receive units and eight taps are balanced. It goes with the others before the
repair. Placement +42.7 ps, the tree +32.5 ps, global route -23.9 ps, routed +0.1 ps setup,
+4.9 ps hold, overflow 5. The last paths were inside the allocator (credit_in_q into last_q),
where the ECO's setup repair stops at zero.

Run 070: global route repair with area priced lower and a second round
----------------------------------------------------------------------

Run 069 with ``set_opt_config -area_per_period 10`` before the global route's repair and a second
round of repair on the rerouted nets: global route +2.6 ps but an overflow of 578 after it, and
the routed top +2.4 ps. Rejected for the overflow.

Run 071: the ECO's setup repair below a margin of 10 ps
-------------------------------------------------------

Run 069 with the ECO's setup repair aimed at +10 ps, as the hold repair is at +5 ps: placement
+42.7 ps (hold -0.0 ps with ideal clocks), the tree +32.5 ps, routed +10.9 ps setup and +5.0 ps
hold at the flow's own extraction, overflow 6 after the last global route and no router
violation. Port registers within 26.9 ps of their mean at SS (20.5 at FF); insertion 587.1 ps
at SS; tile registers within 18.0 ps; cell area 12,288.8 um2, 71.3% of the rows. Flat timing
of both levels (own script) met func setup at SS (+49.4 ps across the tile boundary), func hold
at FF (+17.1 ps) and shift setup at SS; the shift hold corner was stopped unfinished when run
074 replaced this layout.

Run 072: sign-off of the run 071 layout, stopped
------------------------------------------------

The whole sign-off of the run 071 layout (``-j 6``) was stopped after about an hour, before DRC,
the clock checks and the timing audits had reported, once it had judged these:

.. code-block:: text

   PASS  slack        45 of 45: setup +22.6 ps (func SS), hold +1.2 ps (func and shift FF)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over; worst
                      u_rsp_xbar/slew_fix1851654/A 0.3457 ns (at most 0.32),
                      u_rsp_xbar/g_tap[4].u_tap.data_q[178]$_DFF_P_/SI 0.3228 ns
   PASS  ir, grid, bench, equiv, crossings, design, lvs, gatesim, power, routing and the rest up to there

All three pins are on one net: the QN of the scan flop ``g_tap[4].u_tap.data_q[182]``, which
drives the next flop's scan input 2 um away and, since the ECO, a BUFx12f that the ECO's slew
step had put halfway along the 44 um wire to an inverter. The weak QN then drove the buffer's
input and 22 um of wire. The hold slack was thin at the mesh response ports' receive registers
(``mesh1_rsp_flit[3]`` into ``g_rx[1].u_rx/rx_data_q[3]``), which the flow had left at +5.0 ps.

Run 073: the ECO's slew buffers beside their drivers
----------------------------------------------------

Run 071 with the slew step's buffer for a load pin put beside the driver's pin, so that the
driver sees only the buffer's input and its near loads: placement, tree and global route equal
run 071 to the last figure (the station code that joined regions was taken out, since the
regions now go before any legalization), routed +11.2 ps setup, +4.7 ps hold, overflow 4.

Run 074: the ECO's hold repair below 8 ps
-----------------------------------------

Run 073 with the ECO's hold margin at 8 ps instead of 5: 3,581 hold buffers against 2,504,
routed +10.6 ps setup and +8.0 ps hold at the flow's extraction, overflow 4 after the last global
route and no router violation, cell area 12,376.5 um2, 71.8% of the rows.

Run 075: sign-off of the run 074 layout, stopped
------------------------------------------------

The whole sign-off of the run 074 layout (``-j 6``) was stopped after 55 minutes, before DRC,
the clock checks and the timing audits had reported. Electrical passed (13 of 13), as did
every other check up to routing, but slack failed on one hold path at FF in both modes:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.002266 ns, mesh0_rsp_flit[19] to g_rx[0].u_rx/rx_data_q[19]$_DFF_P_/D;
                 1 of 37039 endpoints miss (the same in shift)

The flow's own timing gave this path +17.3 ps. Sign-off's timer read with the flow's SPEF gave
+16.8 ps, and with sign-off's own extraction of the same layout -0.45 ps: the difference is in
the extraction, not the timer. The capture clock reached the register 31 ps later than in the
flow (446.0 against 414.5 ps at FF), the reference register of the port budgets 15 ps later,
and the gap grew along the long clock nets from the first trunk buffer on. For the first trunk
net both extractions give the same total (1,636 against 1,664 ohm, 16.7 against 16.9 fF), but
sign-off's has 412 ohm in one piece near the receiving buffer where the flow's has even steps
of 50 ohm.

Run 076: the cuts' resistance set before the flow's extraction
--------------------------------------------------------------

Sign-off gives the via layers the platform's resistances (17.2 ohm a cut on V1 to V3, down to
6.3 on V8 and V9) before it extracts, and the kit's technology LEF gives them none. The flow did
the same in run 076: every figure came out equal to run 074's to the last digit, so the
extraction here does not read those values, and the change was not kept.

Run 077: 25 ps more hold margin behind the mesh inputs
------------------------------------------------------

Run 074 with the ECO's hold repair aimed 25 ps higher at the 1,096 registers behind the mesh
input ports (the 19.6 ps that sign-off read worse on them, and 5 ps more), by a hold
uncertainty on their clock pins for that repair alone: 6,947 hold buffers against 3,581, the
ECO's global route then overflowed by 517 and the detailed route that follows ended with no
violation. Routed +10.3 ps setup and +9.9 ps hold at the flow's extraction, cell area
12,656.3 um2, 73.4% of the rows; port registers within 24.8 ps of their mean at SS (21.2 at FF);
insertion 595.1 ps at SS; tile registers within 18.0 ps.

Run 078: sign-off of the run 077 layout, stopped
------------------------------------------------

The whole sign-off of the run 077 layout (``-j 8``) was stopped during DRC, after 52 minutes,
once a flow with a fix was ready. It had judged:

.. code-block:: text

   PASS  slack        45 of 45
   FAIL  electrical   slew/func/SS and slew/shift/SS: 6 pins over; worst hold52048/A 0.343 ns
                      (at most 0.32), g_rx[0].u_rx/_06131_/A 0.3338 ns
   PASS  every other check up to mutants (routing, ir, lvs, power, gatesim, ...)

The hold buffer ``hold52048`` on the scan input of ``g_rx[0].u_rx/rx_data_q[29]`` stood at
x = 38.7 um, 29 um from both its driver and its load at x = 9.7 um: the band's west end was full
with the new hold buffers, and the scan flop's QN drove the detour.

Run 079: 18 ps behind the mesh inputs and a second slew round
-------------------------------------------------------------

Run 077 with the extra hold margin at 18 ps (5,071 hold buffers) and a second round of the
ECO's slew step on the routed and extracted wires, with its own incremental and detailed route:
8 pins were over 280 ps in that round, the router left no violation, overflow 119, hold +10.4
ps, and one endpoint of the routed top missed setup by 48.2 ps (a mesh input into its receive
register through eight hold buffers, two of them legalized about 20 um away). Rejected.

Run 080: the kit's hold buffers
-------------------------------

Run 077 with the HB*xp67 hold cells, which the ban on *xp* cells bars, freed for the ECO's hold
repair: 4,410 hold cells instead of 6,947, but the routed top missed setup by 146.5 ps.
Rejected.

Run 081: 25 ps behind the mesh inputs and a second slew round
-------------------------------------------------------------

Run 077 with the second slew round of run 079: 89 pins in the first round and 42 in the second,
no router violation after either, overflow 456 after the last global route; routed +4.0 ps
setup and +3.4 ps hold at the flow's extraction (the worst hold on scan paths between receive
buffer entries), cell area 12,667.0 um2, 73.4% of the rows; port registers within 25.3 ps of
their mean at SS (21.5 at FF); insertion 595.7 ps at SS; tile registers within 17.9 ps.

Run 082: sign-off of the run 081 layout, stopped
------------------------------------------------

The whole sign-off of the run 081 layout (``-j 8``) was stopped after slack had passed, to make
room for run 083:

.. code-block:: text

   PASS  slack        45 of 45: setup +9.8 ps (func SS), hold +4.1 ps (func and shift FF)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 5 pins over; worst hold52045/A 0.3369 ns,
                      load_slew19640/A 0.3355 ns, load_slew19579/A 0.3259 ns,
                      g_rx[0].u_rx/rx_tag_q[2]$_DFF_P_/QN 0.3244 ns (at most 0.32)
   PASS  lock, placement, size, structure, design, crossings, grid, coverage, equiv, bench,
         macros, parasitics, power, corners

The flow had all five under its own limit of 280 ps after both slew rounds: sign-off's
extraction reads these nets more than 20% slower, as it read the clock nets of run 075.

Run 083: the ECO's slew limit at 250 ps
---------------------------------------

Run 081 with the ECO's slew limit at 250 ps in both rounds: 327 and 143 pins, no router
violation, overflow 394, but the routed top missed setup by 16.5 ps and hold by 11.0 ps.
Rejected.

Outcome
-------

The placement's aim is met by dropping the regions before the repair and holding the
allocator to the band's middle in global placement (+42.7 ps, runs 067 on). What stops the new
placement from reaching sign-off is the ECO at the band's ends: the mesh input paths need about
20 ps more hold than the flow reads, their hold buffers crowd the rows next to the mesh pins,
and the buffers legalized away from their pins leave slew misses that the flow's extraction
reads under its limits. The best layout of the new placement, run 081, passed slack at sign-off
and missed slew on five pins by up to 17 ps; DRC and the clock checks were not run on it. The
flow of this commit therefore keeps the run 060 order, and the placement's setup stays in
``signoff/pending`` with the figures of this record.

Changes found here that the next attempt should carry: the ECO's slew buffers at their pins'
locations and beside their drivers (a tile's location is its corner, runs 066 and 072), the
ECO's setup repair to +10 ps (run 071), and a slew round on the routed wires (run 081). Left
open: why the flow's extraction reads long nets faster than sign-off's (the first clock trunk
net has the same totals in both, but sign-off's keeps 412 ohm in one piece), which would let
the flow aim its hold and slew repairs without blanket margins.
