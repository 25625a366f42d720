Power grid and IR drop
======================

Power enters the cluster through bumps on a 50 µm grid over its whole area,
alternating VDD and VSS. The top spreads it over an M8 and M9 mesh and hands
it down through M7 to the cells of the band and the port strips and to the
M6 supply pins of the eight tile copies. Each tile carries it from those pins
to its rails on its own grid. The drops of the two levels add, so the
specification (section Power grid and IR drop) shares the limit between
them. This page describes both grids, how we measure each copy's drop, and
the hot spots at the power-virus load: those of run 087, which the present
top grid was built to clear, those of run 102 on the layout of release 1.0,
and those of release 1.1.

Release 1.1 keeps both grids and the tile, and its top has a new placement
and clock tree, laid out again for the register port (run 124). Its sign-off
runs 125 (tile) and 128 (top) give the tile 0.213% on VDD and 0.216% on VSS
and the top 0.916% (6.41 mV) and 0.922% (6.45 mV), against 1.069% and
1.435% in release 1.0. At 1.25 times the virus power every copy lies within
1.209% (the project's IR script on runs 125 and 128). The per-copy table and
the top's maps below are those of runs 125 and 128.

Tile grid
---------

.. list-table:: Grid of ``gsd_tile``
   :header-rows: 1
   :widths: 12 20 12 26 30

   * - layer
     - direction
     - width
     - pitch of each net
     - use
   * - M1, M2
     - horizontal, on the row edges
     - 0.018 µm
     - 0.54 µm
     - rails, joined by via arrays
   * - M3
     - vertical
     - 0.09 µm
     - 5.4 µm
     - taps the rails
   * - M5
     - vertical
     - 0.12 µm
     - 5.4 µm, 0.3 µm beside the other net's M3
     - taps the rails
   * - M6
     - horizontal
     - 0.288 µm
     - 5.4 µm, the nets 2.7 µm apart
     - supply pins (23 VDD and 24 VSS shapes)

The rails are reached from M2 by both M3 and M5, and the M5 straps stand just
beside the other net's M3 straps, so a rail meets a tap of its own net every
2.4 or 3.0 µm. The first tile sign-off (run 034) had a tap only every 2.7 and
8.1 µm and lost 0.566% on VDD in the rails between taps, mostly at clock
buffers, and the denser straps brought it to 0.19% (runs 035 to 038). The M6
straps are offset so that each net maps onto itself when the north row is
placed MX, and the tile's own grid script checks that.

Top grid
--------

.. list-table:: Grid of ``gsd_cluster``
   :header-rows: 1
   :widths: 12 24 12 22 30

   * - layer
     - where, direction
     - width
     - pitch of each net
     - use
   * - M1, M2
     - rows of the band, the port strips and the southwest corner
     - 0.018 µm
     - 0.54 µm
     - rails
   * - M6
     - port strips, along each rail
     - 0.054 µm
     - one per rail
     - joins a strip's via stacks to the M7 straps that cross it
   * - M7
     - band and channels, vertical
     - 0.544 µm
     - 5.376 µm, the nets 2.688 µm apart
     - one-cut via stack down to each rail it crosses
   * - M7
     - west channel, vertical, over the band's cell strips
     - 0.544 µm
     - two VSS straps, x = 1.488 and 7.12 µm
     - one-cut via stack down to each VSS rail it crosses
   * - M7
     - over the tiles and on across the port strips, vertical
     - 0.544 µm
     - 1.408 µm, the nets 0.704 µm apart
     - via arrays onto the tiles' M6 pins, vias onto the strips' M6 straps
   * - M8
     - whole die, horizontal
     - 2.0 µm
     - 6.25 µm, the nets 3.125 µm apart (1.125 µm gap)
     - mesh
   * - M9
     - whole die, vertical
     - 4.0 µm
     - 10 µm, the nets 5 µm apart
     - mesh, bump landings

The 77 bumps (11 × 7, 16 µm pads) sit on a 50 µm grid centred on the die,
VDD and VSS alternating like a chessboard, and the M8 and M9 offsets put
each bump midway between a VDD and a VSS strap. Each bump lands on every M9
strap of its net under its pad, which gives 78 VDD and 76 VSS feed points
(the sign-off configuration's bump file). The top routes no signal over the
tiles, so M7 is dense there and carries the tiles' current up beside M9.

In the band the drop is mostly in the thin rails between the via stacks, so
the band's M7 straps and their stacks stand every 5.376 µm of each net; at
twice that pitch the top's cells lost 5.3% on VDD and 7.0% on VSS. The stacks
are one cut wide to leave routing tracks free. With two cuts the M5 landings
bent and the V6 cuts stood 34 nm apart, which the rule deck refuses (run 055).

M8 is at the technology's maximum width of 2 µm, so it is made denser rather
than wider. Each copy's current crosses M7 and the mesh from the bumps, and at
10 µm a net the copies' pins dropped up to 6.76 mV (run 087, 29.73 mW a
copy). At 6.25 µm a net they drop at most 5.27 mV (run 102, 29.89 mW a copy).

No M8 strap crosses a port strip, so the strips are fed through M7. The
tiles' M7 straps of both nets run on over the strip in front of each tile to
the die edge, and each rail of a strip has an M6 strap along it with a via to
every M7 strap of its net that crosses it. In front of a tile a strip rail
therefore meets a strap of its own net every 1.408 µm, and between the tiles
it is fed by the channels' straps. In run 087 the tiles' straps of one net
stopped about 4 µm short of each strip (VDD in the north row, VSS in the
south row), so that net's strip rails were fed from the channels alone,
130 µm apart, and the north strip lost 1.9% on VDD at 1.25 times. The band's
short M7 stubs over the strips and the thin M8 straps that the grid generator
lays along each strip reached only the channels' straps, and both are taken
out.

In run 087 the band's VSS rails had their first stack 4.7 µm from the west
end of the rows, where VDD has stacks at 3.09 and 8.46 µm, and the clock
trunk's first buffers and the receive unit of mesh port 0 sit there. Two
more VSS straps in the west channel, at x = 1.488 and 7.12 µm, carry stacks
to every VSS rail of the band's two cell strips. They stop short of the
southwest corner rows. Over those rows their stacks closed the vertical
tracks that some 570 nets need to pass tile 0's southwest corner, and global
routing stopped there at 158% (run 099).

Budget
------

Static drop at 1.25 times the virus power must stay within 3% of the supply
on each rail, with both levels' drops added. A static drop is linear in the
current, so the limit at the virus power itself is 2.4%, shared as 0.5% for
the tile and 1.9% for the top (specification, section Power grid and IR
drop). Sign-off solves the drop at the typical corner, 0.7 V, and the
millivolts below are of that supply.

.. list-table:: Drop limits at 0.7 V
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - at the virus power
     - at 1.25 times
   * - tile
     - 0.5%, 3.5 mV
     - 0.625%, 4.4 mV
   * - top
     - 1.9%, 13.3 mV
     - 2.375%, 16.6 mV
   * - both added
     - 2.4%, 16.8 mV
     - 3%, 21.0 mV

Sign-off's drop check holds each level to its own share. Our script
``scripts/ir_maps.py``, run by ``make signoff`` (and alone by ``make -f
scripts/analysis.mk ir-maps``), holds each copy to the 3% with both levels
added, and draws the maps.

Drop of each copy
-----------------

A copy's drop is the top's drop at its supply pins plus the tile's own drop
at that copy's power.

* The top's part is the voltage that the top's analysis gives the copy's own
  supply pin (the row of ``u_tileN`` in the top's voltage file). The solver
  gives that pin one node, joined through 1 mΩ to one point on each of the
  copy's M6 pin straps, and draws the copy's whole current there. The
  current leaves the top's grid at that node, so no point of the top's grid
  over the copy lies lower on VDD or higher on VSS, and no cell of the top
  sits over a tile. Drawing the current at one point of each strap, rather
  than along it, makes this figure pessimistic.
* The tile's part is the worst drop of the tile's own sign-off, which holds
  every M6 pin at the supply, scaled by the copy's power in the top's
  analysis over the power of the tile's run. The tile's analysis is a
  resistive network with fixed cell currents, so its drop is proportional to
  the power and the scaling is exact. Sign-off takes each copy's power from
  the tile's own run on the same GDS, 29.89 mW in run 098 (the tile's run
  takes ``u_tile0``'s activity in the same workload), so the scale is 1.000
  for each copy.
* Adding the tile's worst point to the worst of its pins is conservative,
  because the two need not lie in the same place.
* The 1.25 times is applied to the sum of the 1× figures, which is exact for
  a static drop for the same reason.

The top's own cells see only the top's drop.

.. list-table:: Drop of each copy, sign-off runs 125 (tile) and 128 (top)
   :header-rows: 1
   :widths: 16 12 12 14 12 12 14

   * - copy
     - VDD at pins, 1× (mV)
     - VDD own, 1× (mV)
     - VDD sum at 1.25× (% of 0.7 V)
     - VSS at pins, 1× (mV)
     - VSS own, 1× (mV)
     - VSS sum at 1.25× (% of 0.7 V)
   * - ``u_tile0``
     - 4.84
     - 1.49
     - 1.131
     - 2.51
     - 1.51
     - 0.719
   * - ``u_tile1``
     - 5.28
     - 1.49
     - 1.209
     - 4.84
     - 1.51
     - 1.134
   * - ``u_tile2``
     - 4.89
     - 1.49
     - 1.139
     - 4.99
     - 1.51
     - 1.161
   * - ``u_tile3``
     - 4.13
     - 1.49
     - 1.004
     - 3.71
     - 1.51
     - 0.933
   * - ``u_tile4``
     - 4.79
     - 1.49
     - 1.121
     - 2.53
     - 1.51
     - 0.723
   * - ``u_tile5``
     - 5.21
     - 1.49
     - 1.198
     - 4.77
     - 1.51
     - 1.122
   * - ``u_tile6``
     - 4.90
     - 1.49
     - 1.142
     - 4.94
     - 1.51
     - 1.152
   * - ``u_tile7``
     - 3.96
     - 1.49
     - 0.974
     - 3.72
     - 1.51
     - 0.934
   * - top's own cells
     - 6.41
     - none
     - 1.146
     - 6.45
     - none
     - 1.152

Every copy and the top meet the 3% on both rails. The worst figure is
``u_tile1`` on VDD at 1.209%, and the top's own worst is VSS at 1.152%, at
``clock_branch_east_buffer`` in the band. In release 1.0 (run 102) the top's
own VSS was the worst at 1.794%, in the southwest corner rows, and in run 087
the top's VDD at 1.909%. Each level also stays within its own share at 1.25
times: the tile at 0.27% against 0.625%, the top at 1.152% against 2.375%. The script fails,
with a FAIL line, on a missing file, a line that it can't read, a copy
without a node or a power, a layout that does not match the run, and any
figure over 3%. Its bad-input cases are in ``tests/cases/ir_maps`` and run
with ``make -f scripts/analysis.mk ir-selftest``.

Maps
----

The maps show the drop at the virus load itself, the workload run
``test=workload,seed=1`` over its steady-state window, as sign-off's power
check takes it. Each pixel holds the worst cell pin in it. On the top's maps
the tiles are grey with the top's drop at their pins marked at the pin node,
the port strips (three rows each) are drawn as marks along the die edges, the
dashed box is the band with its wiring strip, the triangles are the trunk
and tap buffers built by hand and the diamonds the 24 tree buffers that draw
the most. The circles number the hot spots of runs 128 and 125 in the
order of the script's list.

.. figure:: img/ir_cluster_VDD.png
   :width: 100%

   VDD of the top, sign-off run 128 (release 1.1).

.. figure:: img/ir_cluster_VSS.png
   :width: 100%

   VSS of the top, sign-off run 128 (release 1.1).

.. figure:: img/ir_tile_VDD.png
   :width: 70%

   VDD of the tile, sign-off run 125 (the same as run 098).

.. figure:: img/ir_tile_VSS.png
   :width: 70%

   VSS of the tile, sign-off run 125 (the same as run 098).

Hot spots
---------

A hot spot is a local peak, a pin node that no node within 10 µm exceeds,
whose drop is at least three quarters of its level's worst drop on that rail.
The script lists each with the cells that draw current within 10 µm (by the
names that the flow gives them: trunk, tree, hold, port and repair buffers,
else their unit) and the stretch of its rail between the nearest feeds. At
the top a feed is a via to an M7 strap that reaches M8, in the tile any tap
from M2 up. The drops are at 1.25 times the virus power.

Run 087 showed ten hot spots at the top, and the grid changes above were made
for them. The drop after is that of run 102 at the worst node within 10 µm
of the old spot, or at the copy's pin node. The run 100 layout has a new
placement and clock tree, so the cells differ.

.. list-table:: Hot spots of the top, sign-off run 087, and the drop there in run 102
   :header-rows: 1
   :widths: 7 10 14 7 30 24 8

   * - spot
     - x, y (µm)
     - place
     - run 087 (mV)
     - cause
     - fix
     - run 102 (mV)
   * - VDD 1
     - 350.3, 326.7
     - north port strip, in front of ``u_tile6``
     - 13.36
     - The strip's VDD rails were fed only at the channels (x = 286.9 and
       417.0 µm), because no VDD M8 strap crossed the strip and the north
       tiles' VDD M7 straps stopped 4 µm short of it. Between the channels
       the strip holds 203 hold buffers (62 µW) and 207 core-port buffers
       (32 µW).
     - The tiles' M7 straps of both nets run on over the strip to the die
       edge, with a via to each strip rail of their net.
     - 4.18
   * - VDD 2
     - 75.4, 326.7
     - north port strip, in front of ``u_tile4``
     - 11.71
     - As VDD 1, fed at x = 8.5 and 139.3 µm.
     - As VDD 1.
     - 4.84
   * - VSS 1
     - 1.3, 145.5
     - band, south cell strip, west end
     - 10.51
     - ``clock_trunk1_buffer`` (29 µW), 11 tree buffers (79 µW), the receive
       unit of mesh port 0 (190 µW) and 312 hold buffers (135 µW) within
       10 µm. The VSS rails had their first stack at x = 5.78 µm and hung
       4.7 µm unfed to the row end.
     - The two VSS straps in the west channel, which feed this rail at
       x = 1.49 and 7.12 µm. The load here has grown (VDD 1 of run 102), so
       the drop fell only to below the hot-spot line.
     - 8.49
   * - VSS 2
     - 352.4, 145.5
     - band, south cell strip, ``u_tile2``'s column
     - 9.65
     - ``clock_column2_buffer`` (25 µW) and
       ``clkbuf_4_0_0_clock_band2_south`` (30 µW) on one 5.4 µm stretch of
       rail between two stacks, with 17 tree buffers (106 µW) and 177 repair
       buffers (197 µW) within 10 µm.
     - The denser M8. The rebuilt clock tree of run 096 left
       ``clock_column2_buffer`` (29 µW) alone on its stretch, which now
       draws 36 µW against 58 µW, but nothing in the flow keeps it so.
     - 6.16
   * - VSS 3
     - 353.0, 0.3
     - south port strip, in front of ``u_tile2``
     - 9.02
     - The mirror of VDD 1: the strip's VSS rails were fed only at x = 285.3
       and 419.7 µm.
     - As VDD 1.
     - 5.59
   * - VSS 4
     - 8.3, 39.2
     - west channel, southwest corner rows
     - 8.86
     - A buffer of the band-0 tree (30 µW) and 172 repair buffers (107 µW)
       on the nets that leave the corner. The corner rows' VSS rails have one
       stack (x = 5.78 µm).
     - open, see VSS 1 of run 102
     - 12.56
   * - VSS 5
     - 351.8, 65.9
     - ``u_tile2`` supply pins
     - 8.19
     - The copy's current leaves the top's grid at its pins and crosses M7
       and the M8 and M9 mesh from the VSS bumps.
     - M8 every 6.25 µm of each net instead of 10 µm.
     - 6.21
   * - VSS 6
     - 492.2, 0.3
     - south port strip, in front of ``u_tile3``
     - 8.04
     - As VSS 3, fed at x = 425.1 and 555.4 µm.
     - As VDD 1.
     - 3.87
   * - VSS 7
     - 351.8, 261.9
     - ``u_tile6`` supply pins
     - 7.99
     - As VSS 5.
     - As VSS 5.
     - 6.14
   * - VSS 8
     - 213.1, 65.9
     - ``u_tile1`` supply pins
     - 7.99
     - As VSS 5.
     - As VSS 5.
     - 6.04

Run 102, the layout of release 1.0, had three hot spots at the top, at or above 7.02 mV on VDD and
9.42 mV on VSS. None of them has a fix.

.. list-table:: Hot spots of the top, sign-off run 102
   :header-rows: 1
   :widths: 7 10 14 7 50 8

   * - spot
     - x, y (µm)
     - place
     - mV
     - cause
     - fix
   * - VDD 1
     - 5.1, 136.1
     - band, south cell strip, west end
     - 9.36
     - The cells within 10 µm draw 1.58 mW (1.18 mW in run 087). Most of the
       rise is repair buffers on the response flit inputs of mesh ports 0
       and 1 (620 µW), whose input buffers sit in the corner rows (VSS 1).
       The receive registers of port 0 (242 µW) and ``clock_trunk1_buffer``
       (31 µW) are here too. The west straps are VSS only, and the VDD rail
       has its stacks every 5.4 µm (x = 3.09 and 8.46 µm here).
     - open
   * - VDD 2
     - 44.3, 182.5
     - band, north cell strip, ``u_tile4``'s column
     - 7.09
     - Ten delay buffers in front of the band-0 north tree root, which the
       port-skew balancing adds, sit with the root buffer within 3 µm and
       draw 62 µW there, beside the receive registers of mesh port 1.
     - open
   * - VSS 1
     - 1.7, 38.1
     - west channel, southwest corner rows
     - 12.56
     - VSS 4 of run 087, grown. The corner rows draw 1.01 mW against
       0.43 mW in run 087, because 88 input buffers of mesh port 0's response
       flit (22 in run 087) are placed there, 100 to 150 µm below their pins,
       with the max-length and slew repair buffers on their nets. The VSS
       rails have one stack (x = 5.78 µm) and hang 4.7 µm unfed west of it.
       The west straps took this spot to 1.72 mV in a trial (run 097) but
       were cut back to the band (run 099).
     - open

The heavy clock buffers were not spread. For VSS 2 of run 087 and the centre
buffer we proposed to place each trunk, tap and tree-root buffer of 15 µW or
more beside a VSS stack, never two on one stretch of rail, and this was not
done. The trunk and tree buffers are placed in the clock tree stage, after
placement, so it needs a step there, and VDD 2 of run 102 would need the
same for the delay buffers.

The clock trunk shows up only at the west end. The figures in this paragraph
are at the virus power itself. ``clock_trunk1_buffer`` at the band's west end
reads 7.31 mV on VDD, inside VDD 1, and 6.79 mV on VSS. The trunk's first
buffer, ``clock_trunk0_buffer``, sits in the south port strip west of the
strip's first VSS stack and reads 6.59 mV on VSS. The other trunk, branch,
column and end buffers along the band read 3.6 to 5.4 mV on VSS and 3.6 to
4.7 mV on VDD. ``clock_centre_buffer`` (50 µW, the largest) reads 5.36 mV on
VSS. Towards the northeast tile the drop falls: ``clock_u_tile7_buffer``
reads 3.16 mV on VDD and 3.09 mV on VSS, and ``u_tile7``'s pins 3.96 and
3.71 mV.

Release 1.1 (run 128) has 13 hot spots at the top on VDD and 18 on VSS, and
the worst of each rail is 8.02 mV on VDD and 8.06 mV on VSS, against 9.36 and 12.56 mV in run 102. The new placement moved
the load in the band and the west channel, and no grid change was made. The
table gives the three worst of each rail, as the script numbers them, and
the west channel spot that took the place of the corner rows.

.. list-table:: Hot spots of the top, sign-off run 128 (release 1.1)
   :header-rows: 1
   :widths: 7 10 14 7 54 8

   * - spot
     - x, y (µm)
     - place
     - mV
     - what is there
     - fix
   * - VDD 1
     - 2.4, 145.8
     - band, wiring strip, west end
     - 8.02
     - ``clock_trunk1_buffer`` (31.7 µW); mesh port 0's receiver (218 µW), hold buffers (120 µW) and repair buffers (63 µW) within 10 µm; the rail ends 2.0 µm unfed west of its first stack. VDD 1 of run 102 (9.36 mV) moved here from the south cell strip
     - open
   * - VDD 2
     - 43.3, 182.5
     - band, north cell strip, ``u_tile4``'s column
     - 7.90
     - ``clock_band0_north_buffer`` with its delay buffers; repair buffers (182 µW) and mesh port 1's receiver (160 µW) within 10 µm. VDD 2 of run 102 (7.09 mV), grown
     - open
   * - VDD 3
     - 6.4, 133.9
     - band, south cell strip, west end
     - 7.87
     - repair buffers (371 µW), mesh port 0's receiver (388 µW) and hold buffers (251 µW) within 10 µm
     - open
   * - VSS 1
     - 421.7, 145.5
     - band, south cell strip, between ``u_tile3`` and ``u_tile2``
     - 8.06
     - ``clock_branch_east_buffer`` (42.7 µW) and 25 tree buffers (120 µW) within 10 µm; stacks 5.4 µm apart
     - open
   * - VSS 2
     - 2.6, 0.3
     - south port strip, west end
     - 7.69
     - ``clock_trunk0_buffer`` (30.4 µW) beside the register port; the rail ends 4.7 µm unfed west of its first stack
     - open
   * - VSS 3
     - 41.8, 182.3
     - band, north cell strip, ``u_tile4``'s column
     - 7.63
     - a delay buffer of the band-0 north root; repair buffers (161 µW) and mesh port 1's receiver (152 µW) within 10 µm; the same place as VDD 2
     - open
   * - VSS 5
     - 1.4, 30.5
     - west channel, beside ``u_tile0``
     - 7.55
     - repair buffers (232 µW) and port buffers (92 µW) within 10 µm; the rail ends 4.7 µm unfed. VSS 1 of run 102 (12.56 mV) in the corner rows south of it is no longer a hot spot
     - open

The tile's grid has not changed since run 038. Run 098 is a new RTL and
placement, so its hot spots do not match those of run 085, and none was
fixed. They sit at clock buffers among the lanes, the scratchpad and the
response buffer, and the worst at a clock buffer on the tile's west edge,
where the rails end up to 2.2 µm beyond the first tap. The tile's worst
point is 0.27% of the supply at 1.25 times, against its share of 0.625%.

.. list-table:: Hot spots of the tile, sign-off run 098
   :header-rows: 1
   :widths: 8 10 14 7 51 10

   * - spot
     - x, y (µm)
     - what is there
     - mV
     - cause
     - fix
   * - VDD 1
     - 1.6, 92.6
     - u_coalescer, u_index_in
     - 1.86
     - ``clkbuf_leaf_57_clk`` (20.2 µW); 4 clock buffers (80 µW) and u_coalescer (232 µW) within 10 µm; the rail runs 1.9 µm unfed from its end at the tile's west edge to the first tap
     - open
   * - VDD 2
     - 19.9, 126.6
     - u_regs, u_req_out
     - 1.78
     - ``clkbuf_leaf_55_clk`` beside ``clkbuf_leaf_54_clk`` (20.6 µW); 6 clock buffers (112 µW) and u_regs (200 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 3
     - 74.7, 126.1
     - u_rsp_buffer, u_fanout
     - 1.70
     - ``clkbuf_leaf_195_clk`` beside ``clkbuf_leaf_198_clk`` (20.4 µW); 6 clock buffers (108 µW) and u_rsp_buffer (267 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 4
     - 62.6, 19.7
     - g_lane[4], u_rmw
     - 1.68
     - ``clkbuf_leaf_2_u_rmw__1594_`` (24.6 µW); 29 clock buffers (126 µW) and g_lane[4] (163 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 5
     - 78.6, 59.1
     - u_spm, u_rmw
     - 1.68
     - ``clkbuf_0_u_rmw__1594_`` (36.9 µW); 58 clock buffers (179 µW) and u_spm (185 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 6
     - 53.0, 0.8
     - g_lane[4], u_index_in
     - 1.60
     - ``u_index_in/spm_wdata_q[11]$_SDFF_PP0_`` beside ``clkbuf_leaf_132_clk`` (19.8 µW); 3 clock buffers (51 µW) and g_lane[4] (450 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 7
     - 53.1, 106.1
     - g_lane[2], u_rmw
     - 1.55
     - ``clkbuf_leaf_187_clk`` beside ``clkbuf_2_0__f_u_rmw__1593_`` (22.6 µW); 5 clock buffers (94 µW) and g_lane[2] (677 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 8
     - 95.0, 126.6
     - u_rsp_buffer, u_rmw
     - 1.54
     - ``clkbuf_leaf_170_clk`` beside ``clkbuf_leaf_200_clk`` (20.6 µW); 9 clock buffers (121 µW) and u_rsp_buffer (204 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 9
     - 57.2, 55.4
     - u_spm, u_rmw
     - 1.51
     - ``clkbuf_leaf_8_clk`` beside ``clkbuf_leaf_3_u_rmw_u_spm__08583_`` (26.9 µW); 40 clock buffers (238 µW) and u_spm (206 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 10
     - 13.9, 14.8
     - u_tracker, u_index_in
     - 1.50
     - ``clkbuf_leaf_120_clk`` beside ``clkbuf_leaf_121_clk`` (20.6 µW); 9 clock buffers (173 µW) and u_tracker (276 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 11
     - 3.5, 79.1
     - u_coalescer, u_index_in
     - 1.44
     - ``clkbuf_leaf_93_clk`` beside ``clkbuf_leaf_94_clk`` (20.7 µW); 5 clock buffers (91 µW) and u_coalescer (270 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 12
     - 41.5, 110.4
     - g_lane[2], u_rsp_buffer
     - 1.40
     - ``clkbuf_leaf_71_clk`` beside ``clkbuf_leaf_66_clk`` (20.2 µW); 10 clock buffers (96 µW) and g_lane[2] (456 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 13
     - 122.1, 83.4
     - g_lane[7], u_rsp_buffer
     - 1.40
     - ``clkbuf_leaf_161_clk`` beside ``clkbuf_leaf_159_clk`` (20.4 µW); 7 clock buffers (116 µW) and g_lane[7] (352 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VDD 14
     - 105.7, 110.4
     - g_lane[3], u_rmw
     - 1.40
     - ``clkbuf_leaf_173_clk`` beside ``clkbuf_leaf_178_clk`` (20.2 µW); 9 clock buffers (117 µW) and g_lane[3] (642 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VSS 1
     - 1.6, 92.9
     - u_coalescer, u_index_in
     - 1.89
     - ``clkbuf_leaf_57_clk`` (20.2 µW); 4 clock buffers (80 µW) and u_coalescer (234 µW) within 10 µm; the rail runs 2.2 µm unfed from its end at the tile's west edge to the first tap
     - open
   * - VSS 2
     - 119.5, 49.1
     - g_lane[6], u_rmw
     - 1.69
     - ``clkbuf_leaf_153_clk`` beside ``clkbuf_leaf_155_clk`` (19.7 µW); 8 clock buffers (80 µW) and g_lane[6] (727 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VSS 3
     - 114.2, 86.9
     - g_lane[7], u_rmw
     - 1.59
     - ``clkbuf_leaf_175_clk`` beside ``clkbuf_leaf_161_clk`` (20.3 µW); 5 clock buffers (82 µW) and g_lane[7] (530 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VSS 4
     - 33.2, 15.7
     - u_rmw, u_fanout
     - 1.48
     - ``clkbuf_leaf_129_clk`` (20.2 µW); 9 clock buffers (117 µW) and u_rmw (142 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VSS 5
     - 48.9, 97.7
     - g_lane[2], u_rmw
     - 1.46
     - ``clkbuf_leaf_107_clk`` beside ``clkbuf_2_0__f_u_rmw__1593_`` (22.6 µW); 15 clock buffers (80 µW) and g_lane[2] (443 µW) within 10 µm; taps 3.0 µm apart
     - open
   * - VSS 6
     - 76.0, 32.4
     - u_spm, u_index_in
     - 1.44
     - ``clkbuf_leaf_23_clk`` beside ``clkbuf_leaf_1_u_rmw_u_spm__08583_`` (23.8 µW); 55 clock buffers (214 µW) and u_spm (192 µW) within 10 µm; taps 3.0 µm apart
     - open
