Runs 095 to 101: the port registers' clock, the top's grid, and both levels on the new RTL
==========================================================================================

Port skew at sign-off was 44.6 ps at SS against 45.45 ps (run 087), and on the tile of commit
0caa0b1 the routed top read 57.8 ps with 178 port registers beyond the limit (run 093). The IR
map of run 087 put the top's worst drops in the port strips, at the band's west end, in the
southwest corner rows and at the tiles' supply pins. Runs 095 to 097 were made on copies of
earlier builds; runs 098 to 101 are both levels rebuilt on commit d16833b.

Port registers' clock (runs 095 and 096, on the run 084 tile)
-------------------------------------------------------------

The tree builder balances every register below a band root against the deepest clock gate
below it. The transmit flit gates (128 registers over 150 um, five buffer levels below the
gate) sat below the north band roots at both ends of the band, so every register there, the
receive registers of ports 1 and 3 included, came 25 to 33 ps after the mean of ``clk``. The
balancing step could only delay the early south groups, and it aimed at the port registers'
median, 20 ps after the mean that sign-off measures from.

Run 095 stands for five trials that went no further than the tree or were rejected. Aiming
the old leaf balancing at the mean gave 32.9 ps after the tree: late leaves stay late. One root
per mesh unit (30.7 ps) still timed the receive registers to the receive buffer's gates. Split
roots all aimed at the mean (39.8 ps) chased a moving mean, since the receive buffers hold 54%
of the top's registers. Aiming the receive buffers at the band trees (20.6 ps after the tree)
left the top 36 ps before the tiles, and fed from the column buffers it ended at 36.0 ps with
the tile clock pins 40 ps apart.

Run 096 (commit 9cdad3a) keeps the units on roots of their own: a buffer at each end of the
band feeds the receive registers' and receive buffers' roots, the transmit roots hang on the
branch net, and each root is aimed at an offset from the mean of every ``clk`` register
(receive registers 8 ps before it, transmit registers 6 ps after, the rest 16 ps before the
tiles' registers, since routing moves the top about 16 ps later against the tiles). Both ECO
rounds trim the roots again by whole buffers on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure (run 084 tile)
     - run 084
     - run 096
   * - port skew after the tree, SS / FF
     - 32.2 / 28.2 ps
     - 16.2 / 14.3 ps
   * - port skew routed, SS / FF (flow)
     - 44.6 / 40.5 ps
     - 19.6 / 14.7 ps
   * - port skew at sign-off's timing group, SS / TT / FF
     - 44.6 / 41.8 / 40.5 ps (run 087)
     - 18.7 / 15.0 / 14.7 ps
   * - final setup at SS / hold at FF
     - +10.5 / +8.1 ps
     - +12.3 / +7.5 ps (sign-off +13.2 / +7.5)
   * - ECO hold buffers
     - 5,252
     - 6,641
   * - hold buffers at the mesh inputs, whole flow
     - 5,005
     - 3,968
   * - hold buffers on scan inputs, whole flow
     - 11,074
     - 12,130

The mesh inputs need fewer hold buffers, but the ECO adds more in all: the scan chains,
stitched by location, hop between the receive registers' and the receive buffers' roots, whose
clock paths now part at the end buffer, and the 5% derate on the unshared part costs hold
delay. The mesh inputs keep a floor of about 40 ps of hold delay at FF from the derate between
the reference register and the receive register, which no clock placement removes.

Grid (run 097, on the run 093 build)
------------------------------------

Commit 6993c40 carries the tiles' M7 straps of the thin net across each port strip to the die
edge, with vias to every strip strap, and removes the thin M8 strip straps and the stubs over
the strips. It adds two VSS M7 straps in the west channel, and places the M8 straps at 6.25 um
a net instead of 10. The commit message calls the M8 straps wider: M8 stays 2 um wide, since
the technology's maximum width on M8 is 2 um and 4 um stopped the grid. The layout group of
sign-off passed (routing clean), LVS passed, and the drop at the virus power, with the tile's
power counted for each copy, fell from VDD 1.527% and VSS 1.201% (run 087) to 0.827% and
0.935%.

.. list-table::
   :header-rows: 1

   * - hot spot of run 087 (mV at 1.25 times the virus power)
     - before
     - run 097
   * - VDD 1, north strip at u_tile6
     - 13.36
     - 4.16
   * - VDD 2, north strip at u_tile4
     - 11.71
     - 4.82
   * - VSS 1, band's west end
     - 10.51
     - 5.50
   * - VSS 2, column 2 tap
     - 9.65
     - 7.87
   * - VSS 3, south strip at u_tile2
     - 9.02
     - 5.65
   * - VSS 4, southwest corner rows
     - 8.86
     - 1.72
   * - VSS 5, u_tile2 supply pins
     - 8.19
     - 6.19

Spreading the heavy clock buffers beside VSS stacks (the fourth proposal) was not done: the
trunk and tree buffers are placed in the tree stage, so it needs a step there.

Both levels on commit d16833b (runs 098 to 101)
-----------------------------------------------

Run 098 is the tile's whole sign-off on the RTL of commit b5c1db6 (flow run 094): SIGNOFF PASS,
27 checks, setup +18.2 ps at SS, hold +7.8 ps at FF, 58,374 synthesized cells, 29.9 mW. The
bench measures 281.42 GB/s for the workload, 280.91 at half duplicates, 256.63 with random
ports and 214.51 in the long-latency run at L = 30.

Run 099, the top with both changes merged, stopped in global routing at tile 0's southwest
corner, at 158% of the tracks near (9.1, 33.1) um: the west straps' via stacks over the corner
rows closed vertical tracks that some 570 nets need there. Commit d16833b keeps the west
straps over the band only.

Run 100 then routed:

.. list-table::
   :header-rows: 1

   * - stage
     - run 093 (tile of 0caa0b1, old tree and grid)
     - run 100
   * - placement, setup / hold (ideal clocks)
     - +51.8 / -0.1 ps
     - +57.1 / -0.0 ps
   * - clock tree, setup / hold
     - +44.1 / +5.4 ps
     - +32.5 / +5.2 ps
   * - ECO hold buffers (two rounds)
     - 8,591
     - 7,317 + 462
   * - final, setup / hold
     - +6.7 / +8.0 ps
     - +29.4 / +5.8 ps
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - port skew, SS / FF (flow)
     - 57.8 / 43.8 ps
     - 20.5 / 17.0 ps
   * - cell area, rows
     - 12,089.7 um2, 70.1%
     - 12,208.4 um2, 70.8%

The own clock report on the sign-off netlists of runs 098 and 101 gives 602.1 ps of insertion
to the northeast tile's registers (607.6 ps largest) and 46.6 ps of skew across the tiles'
registers, with the tile clock pins within 16.6 ps.

Run 101, the top's whole sign-off of the run 100 layout, was killed by the machine's
out-of-memory handler 8 minutes in (its main process held 14 GB when a compile of the CI trial
asked for more). Its lock, design, structure, placement, size and crossings checks had passed,
and its netlist and parasitics had been written; the flat timing and the clock report read
them. It was not started again, because a whole run takes about 100 minutes here. Run 102 is
sign-off's layout group on the same layout.

Flat timing of both levels on the netlists and parasitics of runs 098 and 101 (own script):

::

    func  SS  worst setup slack  18.2 ps   across a tile edge  44.2 ps
    func  FF  worst hold slack    6.2 ps   across a tile edge  20.8 ps
    shift SS  worst setup slack 293.5 ps
    shift FF  worst hold slack    5.0 ps   across a tile edge  19.1 ps

Sign-off's layout group (run 102) passed: placement, grid, power (277.1 mW, each tile counted
with the 29.89 mW of run 098), drop and routing. The top's own worst drop at the virus power is
VDD 1.07% (7.49 mV, band's west end) and VSS 1.44% (10.05 mV, southwest corner rows); every
copy, with its own drop added, is within 1.21% at 1.25 times the virus power. The corner rows
got worse than in run 087 (8.86 to 12.56 mV at 1.25 times): 88 input buffers of mesh port 0's
response flit are placed there, against 22 before, and the west straps no longer cover those
rows (doc/power.rst). Run 104, sign-off's equivalence, rtl and gate-simulation checks on the
same layout, passed. In run 103, sign-off's decks group, LVS passed; its DRC over the top's
windows had not ended when the session closed, so DRC of this layout is not judged.

Not run on this layout: sign-off's timing group at the top (about 100 minutes), and the
hand-off views.
