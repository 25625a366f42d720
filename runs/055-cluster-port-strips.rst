Runs 055 to 058: the top's first complete sign-off, and port strips
===================================================================

Run 055 is the first whole sign-off of the top that ran to its end, on the run 052 layout
(commit 734218f, ``-j 8``). DRC took 54 minutes over all 377 windows. It ends in SIGNOFF FAIL.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.070322 ns, cfg_rst_n to u_reg_port/u_reset_sync.meta/D
                      setup/shift/SS: -0.28875 ns, same path
                      hold/func/FF: -0.016013 ns, core6_spm_wdata[57] to u_tile6/core_spm_wdata[57]; 149 endpoints
   FAIL  clocks       port_skew/func/SS/clk: 0.083247 ns (at most 0.04545), g_tx[2].u_tx/flit_q[31]; 334 of 1625
   FAIL  electrical   port_buffers: 1657 ports meet logic with no buffer or pad between
   OPEN  drc          rule/M5.AUX.3: 44932 'M5 may not bend'; rule/V6.S.1-2-3: 11233 'Min. spacing between V6'
   FAIL  levels       gsd_tile: no run of its own has judged this GDS
   OPEN  goals        bench_half_duplicate_gbps: 271.14 (at least 280)
   PASS  lock, rebuilt, placement, size, structure, design, equiv, crossings, grid, bench, macros,
         coverage, parasitics, corners, gatesim, rtl, power, ir, lvs, routing, mutants,
         constrained, exceptions, sdc

The slew pins of run 053 pass here. The cfg_rst_n path runs through eleven hold buffers
(0.42 ns) that the tree stage's hold repair put on the port net. The DRC markers sit in the
grid's via stacks from the rails to M7: two-cut V4 arrays under a one-cut V5 gave M5 landings
with corners, and the two V6 cuts stood 34 nm apart.

Run 056 changes the floorplan and the grid. Three rows now run along the north and south die
edges between each core-side tile edge and the die edge (the tiles move 0.27 um in, the die
grows to 327.78 um). Each core port's buffer is placed in front of its port before global
placement, the strips are blocked until placement ends, and hold repair then puts its cells
there. The via stacks are one cut wide. The core pins are 0.12 um long, because the router
found 0.5 um pins too close to the strip's first rail. Two first tries failed and were
stopped: with the band taken from the rows, the mesh regions lost their boxes (placement
-175 ps), and the tile clock buffers went to the die-edge rows (84 ps slew at the tile pins).

.. list-table::
   :header-rows: 1

   * - stage
     - run 049/052
     - run 056
   * - placement, setup at SS (ideal clocks)
     - -122.0 ps
     - -158.7 ps
   * - clock tree, setup / hold
     - +31.8 / -3.5 ps
     - +45.8 / +5.8 ps
   * - final, setup / hold (flow)
     - +4.2 / -14.7 ps
     - -0.1 / +4.8 ps
   * - router violations, overflow
     - 0, 30
     - 0, 11

Run 057 ran sign-off's slack and electrical checks alone on the run 056 layout (``--only
slack,electrical``). Slack passes in both modes at every corner, +5.7 ps setup and +3.7 ps hold.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst rst_n_trunk1_buffer/A 0.5398 ns (at most 0.32)
                      slew/func/FF: 2 pins over; ... _06262_/A 0.3225 ns (at most 0.32)
                      port_buffers: 34 ports meet logic with no buffer or pad between: cfg_rst_n,
                      mesh2_rsp_flit[242], mesh2_rsp_flit[245], mesh3_rsp_flit[119] and 30 more
   PASS  slack        setup_slack_ns=0.005737 hold_slack_ns=0.003654

Run 058 is the tile's whole sign-off in the run 056 build folder, so that the top's levels
check finds it: SIGNOFF PASS. A whole sign-off of the run 056 top was started and stopped for lack of
time, so DRC, clocks, levels and the rest are not yet judged on it.
