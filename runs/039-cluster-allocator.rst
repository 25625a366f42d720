Runs 039 to 046 and 048: the response allocator of the top
===========================================================

After run 037 the top missed by 291 ps after placement, all of it in the response crossbar's
centre match into the receive ports' pick registers. The match logic itself was the problem, not
only the 280 um to the ports. Synthesized alone, the crossbar's match reached its output in 471
ps, but inside the top the same logic took about 1,000 ps over 42 cells. Synthesis builds the
receive port once for its four places and gives its pick input a guessed share of the cycle, and
the match on the other side of that border was left slow (estimate -170 to -213 ps).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result after placement
   * - 039
     - receive ports built flat (estimate -7 ps)
     - -703.9 ps: their gates lost the unit's name, so the mesh regions held only registers and
       the gates went to the corner rows
   * - 040
     - the same, unnamed gates grouped with their side by connectivity
     - -437.2 ps: match -177 ps, but the reset release through tile 0 -437 ps, and the centre
       loop alone (thresholds to credit counts) -173 ps
   * - 041
     - back to the kept receive ports, with the reset bypass in kit cells
     - -284.0 ps, the match only
   * - 043
     - allocator a unit of its own, in a 60 um region at the band's centre
     - -320.7 ps
   * - 044
     - allocator synthesized apart, its netlist handed to the top
     - -96.8 ps: centre credit loop -96.8 ps, match -89.7 ps
   * - 045
     - credit count a cycle behind the match
     - -175.5 ps: the credit loop is gone from the worst paths; the port's read onto the band
       moved from -70 to -175 ps between runs with the placement
   * - 046
     - commit a68d4c4, to GDS
     - -110.5 ps placed, -48.2 ps after the tree, -69.5 ps routed
   * - 048
     - allocator in SLVT cells only
     - -38.2 ps after the tree, -89.1 ps routed: rejected

Run 042 tried the router's repairs without wire coupling: placement got worse (-360.8 ps) and
global route still put 27,950 buffers on nets into or over the tiles. Those buffers, not the
logic, overflowed the band (3,341), so global route now repairs timing only, and electrical
repair is left to placement and the tree (commit a68d4c4). In run 046 global route ends with 9
tracks of overflow and detailed routing with none.

The credit count of run 045 holds the tiles taken in the last cycle until the next, with flags
of one and two credits left beside it. The free tiles are the same in every cycle: the testbench
gives the same four throughput figures, and the credit assertions hold.

Routed (run 046), every miss is in the allocator:

.. code-block:: text

   -69.5 u_rsp_xbar/u_alloc/pick_q  -> g_rx[].u_rx/pick_q         9 endpoints
   -67.0 u_rsp_xbar/u_alloc/three_q -> g_rx[].u_rx/pick_q         1
   -59.8 u_rsp_xbar/u_alloc/pick_q  -> u_rsp_xbar/u_alloc/last_q  16
   -47.2 u_rsp_xbar/u_alloc/pick_q  -> u_rsp_xbar/u_alloc/taken_q  1

The allocator's cells are spread along the band's middle, and the loop from its registers back
to them runs through a few repeaters before any logic. What is not tried yet: a setup repair on
the routed database, and a region for the allocator now that it is built apart.
