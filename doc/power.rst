Power grid and IR drop
======================

Power enters the cluster through bumps on a 50 µm grid over its whole area,
alternating VDD and VSS. The top spreads it over an M8 and M9 mesh and hands
it down through M7 to the cells of the band and the port strips and to the
M6 supply pins of the eight tile copies. Each tile carries it from those pins
to its rails on its own grid. The drops of the two levels add, so the
specification (section Power grid and IR drop) shares the limit between
them. This page describes both grids, how we measure each copy's drop, the
figures of sign-off runs 085 (tile) and 087 (top, on the run 084 layout), and
the hot spots that these runs show at the power-virus load.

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
     - over the tiles, vertical
     - 0.544 µm
     - 1.408 µm, the nets 0.704 µm apart
     - via arrays onto the tiles' M6 pins
   * - M8
     - whole die, horizontal
     - 2.0 µm
     - 10 µm, the nets 5 µm apart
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

Only one M8 strap crosses each port strip: VSS in the north strip and VDD in
the south one. Each rail of a strip has an M6 strap along it, with a via to
every M7 strap of its net that crosses the strip (run 061). For the net that
has the M8 strap these are the tiles' dense straps. The tiles' straps of the
other net stop about 4 µm short of the strip (VDD at y = 322.39 µm in the
north row, VSS from y = 3.64 µm in the south row), so that net's strip rails
are fed only by the M7 straps in the channels, 130 µm apart. The band's short
M7 stubs over the strips reach no M8 and feed nothing. This gives the two VDD
hot spots of the north strip and two VSS ones of the south strip below.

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
  the power and the scaling is exact. Every copy counts in the top's analysis
  with the tile run's 29.73 mW (the tile's run takes ``u_tile0``'s activity in
  the same workload), so the scale is 1.000 for each copy.
* Adding the tile's worst point to the worst of its pins is conservative,
  because the two need not lie in the same place.
* The 1.25 times is applied to the sum of the 1× figures, which is exact for
  a static drop for the same reason.

The top's own cells see only the top's drop.

.. list-table:: Drop of each copy, sign-off runs 085 (tile) and 087 (top)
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
     - 5.94
     - 1.32
     - 1.297
     - 3.06
     - 1.27
     - 0.774
   * - ``u_tile1``
     - 6.76
     - 1.32
     - 1.443
     - 6.39
     - 1.27
     - 1.368
   * - ``u_tile2``
     - 6.23
     - 1.32
     - 1.349
     - 6.55
     - 1.27
     - 1.397
   * - ``u_tile3``
     - 4.71
     - 1.32
     - 1.078
     - 4.69
     - 1.27
     - 1.064
   * - ``u_tile4``
     - 5.99
     - 1.32
     - 1.307
     - 3.06
     - 1.27
     - 0.773
   * - ``u_tile5``
     - 6.76
     - 1.32
     - 1.443
     - 6.25
     - 1.27
     - 1.344
   * - ``u_tile6``
     - 6.28
     - 1.32
     - 1.358
     - 6.39
     - 1.27
     - 1.369
   * - ``u_tile7``
     - 4.72
     - 1.32
     - 1.079
     - 4.67
     - 1.27
     - 1.060
   * - top's own cells
     - 10.69
     - none
     - 1.909
     - 8.41
     - none
     - 1.501

Every copy and the top meet the 3% on both rails. The worst figure is the
top's own VDD at 1.909%, at the north port strip. The script fails, with a
FAIL line, on a missing file, a line that it can't read, a copy without a
node or a power, a layout that does not match the run, and any figure over
3%. Its bad-input cases are in ``tests/cases/ir_maps`` and run with ``make
-f scripts/analysis.mk ir-selftest``.

Maps
----

The maps show the drop at the virus load itself, the workload run
``test=workload,seed=1`` over its steady-state window, as sign-off's power
check takes it. Each pixel holds the worst cell pin in it. On the top's maps
the tiles are grey with the top's drop at their pins marked at the pin node,
the port strips (three rows each) are drawn as marks along the die edges, the
dashed box is the band with its wiring strip, the triangles are the trunk
and tap buffers built by hand and the diamonds the 24 tree buffers that draw
the most. The circles number the hot spots as in the tables below.

.. figure:: img/ir_cluster_VDD.png
   :width: 100%

   VDD of the top, sign-off run 087.

.. figure:: img/ir_cluster_VSS.png
   :width: 100%

   VSS of the top, sign-off run 087.

.. figure:: img/ir_tile_VDD.png
   :width: 70%

   VDD of the tile, sign-off run 085.

.. figure:: img/ir_tile_VSS.png
   :width: 70%

   VSS of the tile, sign-off run 085.

Hot spots
---------

A hot spot is a local peak, a pin node that no node within 10 µm exceeds,
whose drop is at least three quarters of its level's worst drop on that rail.
The script lists each with the cells that draw current within 10 µm (by the
names that the flow gives them: trunk, tree, hold, port and repair buffers,
else their unit) and the stretch of its rail between the nearest feeds. At
the top a feed is a via to an M7 strap that reaches M8, in the tile any tap
from M2 up. The drops are at 1.25 times the virus power.

.. list-table:: Hot spots of the top, sign-off run 087
   :header-rows: 1
   :widths: 8 11 16 8 37 10 10

   * - spot
     - x, y (µm)
     - place
     - mV
     - cause
     - fix
     - after
   * - VDD 1
     - 350.3, 326.7
     - north port strip, in front of ``u_tile6``
     - 13.36
     - The strip's VDD rails are fed only at the channels (x = 286.9 and
       417.0 µm), through 130 µm of rail and 0.054 µm M6 strap, because no VDD
       M8 strap crosses the strip and the north tiles' VDD M7 straps stop 4 µm
       short of it. Between the two channels the strip holds 203 hold buffers
       (62 µW) and 207 core-port buffers (32 µW).
     - open
     - open
   * - VDD 2
     - 75.4, 326.7
     - north port strip, in front of ``u_tile4``
     - 11.71
     - As VDD 1, fed at x = 8.5 and 139.3 µm, with 151 hold buffers (45 µW) and
       207 core-port buffers (40 µW) between.
     - open
     - open
   * - VSS 1
     - 1.3, 145.5
     - band, south cell strip, west end, top row
     - 10.51
     - ``clock_trunk1_buffer`` (29 µW), 11 tree buffers (79 µW), the receive
       unit of mesh port 0 (190 µW) and 312 hold buffers (135 µW) within
       10 µm. The VSS rails have their first tap at x = 5.78 µm and hang 4.7 µm
       unfed to the row end, where VDD has taps at 3.09 and 8.46 µm.
     - open
     - open
   * - VSS 2
     - 352.4, 145.5
     - band, south cell strip, ``u_tile2``'s column, top row
     - 9.65
     - ``clock_column2_buffer`` (25 µW) and ``clkbuf_4_0_0_clock_band2_south``
       (30 µW) on one 5.4 µm stretch of VSS rail between two stacks, which
       draws 58 µW, with 17 tree buffers (106 µW) and 177 repair buffers
       (197 µW, mostly the receive units' rebuffers on the response buses)
       within 10 µm.
     - open
     - open
   * - VSS 3
     - 353.0, 0.3
     - south port strip, in front of ``u_tile2``
     - 9.02
     - The mirror of VDD 1: the strip's VSS rails are fed only at x = 285.3 and
       419.7 µm, because only VDD M8 crosses the strip and the south tiles'
       VSS M7 straps start at y = 3.64 µm. Between the two channels the strip
       holds 207 core-port buffers (45 µW) and 63 hold buffers (14 µW).
     - open
     - open
   * - VSS 4
     - 8.3, 39.2
     - west channel, southwest corner rows
     - 8.86
     - ``clkbuf_2_0__f_clock_band0_south`` (30 µW, a buffer of the band-0
       tree) and 172 repair buffers (107 µW, mostly slew repair) on the nets
       that leave the corner. The corner rows' VSS rails have one tap
       (x = 5.78 µm) and run 3.1 µm unfed east of it.
     - open
     - open
   * - VSS 5
     - 351.8, 65.9
     - ``u_tile2`` supply pins
     - 8.19
     - The copy's 29.73 mW leaves the top's grid at its pins and crosses M7 and
       the M8 and M9 mesh from the VSS bumps.
     - open
     - open
   * - VSS 6
     - 492.2, 0.3
     - south port strip, in front of ``u_tile3``
     - 8.04
     - As VSS 3, fed at x = 425.1 and 555.4 µm, with 207 core-port buffers
       (42 µW) and 24 hold buffers (7 µW) between.
     - open
     - open
   * - VSS 7
     - 351.8, 261.9
     - ``u_tile6`` supply pins
     - 7.99
     - As VSS 5.
     - open
     - open
   * - VSS 8
     - 213.1, 65.9
     - ``u_tile1`` supply pins
     - 7.99
     - As VSS 5.
     - open
     - open

The clock trunk shows up in the west and at one tap. The figures in this
paragraph are at the virus power itself, where the hot-spot line lies at
6.31 mV on VSS. The trunk's first buffer, ``clock_trunk0_buffer``, sits in
the south port strip at the southwest corner and reads 5.94 mV on VSS,
because that strip's VSS is fed from the channels alone. The west channel
has no rows between 40 µm and the band, so the trunk climbs it as a wire,
and only the corner rows below 40 µm hold hot spot VSS 4. At the band's west
end ``clock_trunk1_buffer`` is hot spot VSS 1, the worst VSS point of the
top. Along the band the trunk, branch and column buffers sit in the two top
rows of the south cell strip, next to the wiring strip, and the VSS rail
between those rows carries 1,055 µW, a third more than any other rail of
the strip. ``clock_centre_buffer`` (54 µW, the largest) reads 6.30 mV, just
under the line, and the column 2 tap is hot spot VSS 2. The other trunk,
branch and column buffers read 3.3 to 5.6 mV. Towards the northeast tile the
drop falls: ``clock_band3_north_buffer`` reads 5.40 mV on VSS,
``clock_u_tile7_buffer`` 5.3 mV on VDD, and ``u_tile7``'s pins 4.7 mV on
both rails. No hot spot sits on VDD along the trunk.

The tile's hot spots are all at or beside clock buffers among the lanes, the
scratchpad and the response buffer. Its worst point is 0.24% of the supply
at 1.25 times, against its share of 0.625%.

.. list-table:: Hot spots of the tile, sign-off run 085
   :header-rows: 1
   :widths: 8 10 14 7 41 10 10

   * - spot
     - x, y (µm)
     - what is there
     - mV
     - cause
     - fix
     - after
   * - VDD 1
     - 45.8, 100.2
     - g_lane[6], u_rmw
     - 1.65
     - ``clkbuf_leaf_3_u_rmw__1639_`` (24.6 µW); 8 clock buffers (123 µW) and g_lane[6] (487 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 2
     - 111.7, 30.0
     - g_lane[3], u_rmw
     - 1.63
     - ``clkbuf_leaf_3_u_rmw__1640_`` beside ``clkbuf_leaf_10_u_rmw__1639_`` (23.3 µW); 49 clock buffers (82 µW) and g_lane[3] (450 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 3
     - 79.2, 126.6
     - u_rsp_buffer, u_fanout
     - 1.56
     - ``clkbuf_leaf_114_clk`` beside ``clkbuf_leaf_115_clk`` (16.6 µW); 8 clock buffers (118 µW) and u_rsp_buffer (243 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 4
     - 90.0, 94.8
     - g_lane[1], u_rmw
     - 1.53
     - ``clkbuf_2_1__f_u_rmw__1639_`` beside ``clkbuf_leaf_7_u_rmw__1639_`` (24.8 µW); 19 clock buffers (132 µW) and g_lane[1] (226 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 5
     - 40.9, 40.2
     - g_lane[0], u_rmw
     - 1.51
     - ``clkbuf_leaf_0_u_rmw__1639_`` (25.1 µW); 28 clock buffers (100 µW) and g_lane[0] (331 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 6
     - 85.6, 109.9
     - g_lane[1], u_rmw
     - 1.49
     - ``clkbuf_leaf_6_u_rmw__1639_`` (23.4 µW); 8 clock buffers (114 µW) and g_lane[1] (580 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 7
     - 112.9, 109.3
     - g_lane[7], u_rmw
     - 1.40
     - ``clkbuf_leaf_9_u_rmw__1639_`` (22.8 µW); 6 clock buffers (92 µW) and g_lane[7] (698 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 8
     - 117.2, 126.1
     - u_rsp_buffer, u_fanout
     - 1.38
     - ``clkbuf_leaf_126_clk`` (16.6 µW); 7 clock buffers (112 µW) and u_rsp_buffer (241 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 9
     - 64.0, 110.4
     - g_lane[6], u_rsp_buffer
     - 1.38
     - ``clkbuf_leaf_5_u_rmw__1639_`` (23.9 µW); 9 clock buffers (123 µW) and g_lane[6] (206 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 10
     - 52.3, 74.2
     - g_lane[2], u_rmw
     - 1.37
     - ``clkbuf_leaf_5_u_rmw__1640_`` beside ``clkbuf_leaf_7_u_rmw_u_spm__08583_`` (23.8 µW); 32 clock buffers (131 µW) and g_lane[2] (568 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 11
     - 64.3, 128.2
     - u_rsp_buffer, u_fanout
     - 1.36
     - ``clkbuf_0_clk`` beside ``clkbuf_leaf_183_clk`` (16.8 µW); 5 clock buffers (78 µW) and u_rsp_buffer (199 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 12
     - 79.1, 60.8
     - u_spm, u_rmw
     - 1.32
     - ``clkbuf_leaf_6_u_rmw_u_spm__08583_`` beside ``clkbuf_1_1__f_u_rmw_u_spm__08583_`` (20.6 µW); 50 clock buffers (189 µW) and u_spm (195 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 13
     - 3.7, 28.9
     - u_fanout, u_rsp_buffer
     - 1.31
     - ``clkbuf_leaf_23_clk`` beside ``clkbuf_leaf_24_clk`` (16.7 µW); 4 clock buffers (65 µW) and u_fanout (104 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 14
     - 100.7, 23.5
     - u_spm, u_rsp_buffer
     - 1.29
     - ``clkbuf_leaf_11_u_rmw__1639_`` beside ``clkbuf_leaf_1_u_rmw_u_spm__08583_`` (24.2 µW); 56 clock buffers (135 µW) and u_spm (114 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 15
     - 112.3, 76.4
     - g_lane[5], u_rmw
     - 1.29
     - ``clkbuf_leaf_91_clk`` beside ``clkbuf_leaf_8_u_rmw_u_spm__08583_`` (20.9 µW); 7 clock buffers (87 µW) and g_lane[5] (292 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 16
     - 52.3, 125.5
     - u_rsp_buffer, u_rmw
     - 1.29
     - ``clkbuf_leaf_178_clk`` (16.5 µW); 7 clock buffers (94 µW) and u_rsp_buffer (220 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 17
     - 66.0, 54.3
     - u_spm, u_rmw
     - 1.28
     - ``clkbuf_2_0__f_clk`` beside ``clkbuf_2_1__f_clk`` (24.9 µW); 101 clock buffers (291 µW) and u_spm (198 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
   * - VDD 18
     - 75.1, 24.6
     - g_lane[4], u_rmw
     - 1.27
     - ``clkbuf_leaf_12_u_rmw__1639_`` (26.1 µW); 21 clock buffers (162 µW) and g_lane[4] (428 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 19
     - 80.3, 33.8
     - u_rsp_buffer, u_spm
     - 1.27
     - ``clkbuf_leaf_211_clk`` beside ``clkbuf_leaf_16_clk`` (27.2 µW); 100 clock buffers (353 µW) and u_rsp_buffer (145 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 20
     - 73.1, 11.1
     - g_lane[4], u_spm
     - 1.27
     - ``clkbuf_leaf_0_u_rmw_u_spm__08583_`` (21.1 µW); 25 clock buffers (79 µW) and g_lane[4] (591 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 21
     - 20.9, 1.9
     - u_index_in, u_rmw
     - 1.25
     - ``u_index_in/idx_data_q[36]$_SDFF_PP0_`` beside ``clkbuf_leaf_61_clk`` (17.0 µW); 5 clock buffers (83 µW) and u_index_in (188 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VDD 22
     - 23.6, 126.6
     - u_regs, u_req_out
     - 1.24
     - ``clkbuf_leaf_201_clk`` beside ``clkbuf_leaf_188_clk`` (16.7 µW); 6 clock buffers (98 µW) and u_regs (205 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
   * - VSS 1
     - 60.3, 75.1
     - g_lane[2], u_rmw
     - 1.59
     - ``clkbuf_leaf_50_clk`` beside ``clkbuf_2_0__f_u_rmw__1639_`` (21.9 µW); 23 clock buffers (124 µW) and g_lane[2] (736 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 2
     - 66.0, 54.5
     - u_spm, u_rmw
     - 1.56
     - ``clkbuf_2_0__f_clk`` beside ``clkbuf_2_1__f_clk`` (24.9 µW); 102 clock buffers (292 µW) and u_spm (196 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 3
     - 45.0, 99.9
     - g_lane[6], u_rmw
     - 1.55
     - ``clkbuf_leaf_160_clk`` beside ``clkbuf_leaf_3_u_rmw__1639_`` (24.6 µW); 8 clock buffers (123 µW) and g_lane[6] (443 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 4
     - 115.1, 91.3
     - g_lane[5], u_rmw
     - 1.54
     - ``clkbuf_leaf_8_u_rmw__1639_`` (24.0 µW); 6 clock buffers (72 µW) and g_lane[5] (405 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 5
     - 77.5, 37.8
     - u_spm, u_rsp_buffer
     - 1.46
     - ``clkbuf_leaf_16_clk`` (27.2 µW); 88 clock buffers (308 µW) and u_spm (134 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 6
     - 109.1, 109.6
     - g_lane[7], u_rmw
     - 1.46
     - ``clkbuf_leaf_109_clk`` beside ``clkbuf_leaf_9_u_rmw__1639_`` (22.8 µW); 7 clock buffers (99 µW) and g_lane[7] (727 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 7
     - 88.1, 36.7
     - u_rsp_buffer, u_spm
     - 1.42
     - ``clkbuf_leaf_14_clk`` beside ``clkbuf_leaf_17_clk`` (26.5 µW); 80 clock buffers (217 µW) and u_rsp_buffer (158 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 8
     - 120.7, 59.9
     - u_rsp_buffer, u_spm
     - 1.39
     - ``clkbuf_leaf_13_u_rmw__1639_`` (22.2 µW); 8 clock buffers (113 µW) and u_rsp_buffer (196 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 9
     - 22.5, 10.3
     - u_rmw, u_index_in
     - 1.33
     - ``clkbuf_leaf_60_clk`` beside ``clkbuf_leaf_61_clk`` (17.0 µW); 7 clock buffers (114 µW) and u_rmw (170 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 10
     - 99.2, 97.2
     - u_rmw, u_spm
     - 1.32
     - ``clkbuf_leaf_7_u_rmw__1639_`` (24.8 µW); 10 clock buffers (102 µW) and u_rmw (136 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 11
     - 76.0, 21.6
     - g_lane[4], u_rmw
     - 1.32
     - ``clkbuf_leaf_1_u_rmw__1640_`` beside ``clkbuf_leaf_12_u_rmw__1639_`` (26.1 µW); 8 clock buffers (120 µW) and g_lane[4] (478 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 12
     - 65.7, 22.7
     - g_lane[4], u_rmw
     - 1.31
     - ``clkbuf_leaf_74_clk`` beside ``clkbuf_leaf_12_u_rmw__1639_`` (26.1 µW); 6 clock buffers (55 µW) and g_lane[4] (421 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 13
     - 12.5, 16.2
     - u_tracker, u_index_in
     - 1.29
     - ``clkbuf_leaf_69_clk`` beside ``clkbuf_leaf_71_clk`` (16.8 µW); 10 clock buffers (162 µW) and u_tracker (301 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 14
     - 77.5, 64.3
     - u_spm, u_rmw
     - 1.28
     - ``clkbuf_1_1__f_u_rmw_u_spm__08583_`` (20.6 µW); 43 clock buffers (203 µW) and u_spm (176 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 15
     - 112.3, 76.7
     - g_lane[5], u_rmw
     - 1.27
     - ``clkbuf_leaf_91_clk`` beside ``clkbuf_leaf_8_u_rmw_u_spm__08583_`` (20.9 µW); 7 clock buffers (89 µW) and g_lane[5] (298 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
   * - VSS 16
     - 111.7, 29.7
     - g_lane[3], u_rmw
     - 1.27
     - ``clkbuf_leaf_3_u_rmw__1640_`` beside ``clkbuf_leaf_10_u_rmw__1639_`` (23.3 µW); 49 clock buffers (82 µW) and g_lane[3] (447 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
   * - VSS 17
     - 73.8, 9.7
     - g_lane[4], u_spm
     - 1.21
     - ``clkbuf_leaf_75_clk`` beside ``clkbuf_leaf_0_u_rmw_u_spm__08583_`` (21.1 µW); 27 clock buffers (80 µW) and g_lane[4] (511 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
   * - VSS 18
     - 87.6, 100.4
     - g_lane[1], u_rmw
     - 1.21
     - ``clkbuf_leaf_97_clk`` beside ``clkbuf_leaf_6_u_rmw__1639_`` (23.4 µW); 12 clock buffers (106 µW) and g_lane[1] (544 µW) within 10 µm; taps 3.0 µm apart
     - open
     - open
   * - VSS 19
     - 123.0, 25.4
     - g_lane[3], u_rmw
     - 1.19
     - ``clkbuf_leaf_79_clk`` beside ``clkbuf_leaf_10_u_rmw__1639_`` (23.3 µW); 18 clock buffers (93 µW) and g_lane[3] (563 µW) within 10 µm; taps 2.4 µm apart
     - open
     - open
