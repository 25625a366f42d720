Run 047: first sign-off of the top
==================================

``signoff run signoff/gsd_cluster.toml -j 4`` on the layout of run 046 (commit a68d4c4 with the
configuration of the time). It was stopped during DRC, after 45 minutes, once every other check
had spoken, so that the fixes below could go into the next layout.

.. code-block:: text

   FAIL  rebuilt      signoff/gsd_cluster.bumps.toml: differs from build/cluster/bumps.toml
   FAIL  electrical   port_buffers: 1703 ports meet logic with no buffer or pad between
   FAIL  slack        recovery/func/SS: -0.99288 ns, rst_n to u_tile7_reset.stage1/RESETN
                      setup/func/SS: -0.064911 ns, u_rsp_xbar/u_alloc/pick_q -> g_rx[0].u_rx/pick_q
                      removal/shift/SS: -0.041554 ns, cfg_rst_n to u_cfg_reset.stage2/RESETN
   PASS  crossings, grid, equiv, macros, parasitics, corners, rtl, bench, lvs, coverage, power,
         ir, routing, gatesim

What each miss came from, and what changed (commits aa1dc3b, 1061116, 961ad4d):

* The bump copy: the outline followed the top's cell area, and the band had grown by 0.54 um
  since the copy was taken. The cell strips are now fixed at 53 rows and the outline with them.
* The raw reset: the timer lists the synchronizers' clear pins among the data pins, so the
  flow's 10 ns bound on the test bypass had covered them and nothing buffered the reset, which
  ran through 22 small buffers in series. Its budget also counted from the mean clock arrival
  while the bound leaves the capture clock's latency out. The clear pins now keep the 909 ps
  bound in the flow, the budget counts from the clock pin in operation, and the reset runs on
  a trunk of its own.
* Port buffers: the top had none. Every port but the core side's now gets one; the core-side
  ports run straight to the tiles' pins and stay open.
* The allocator: a setup repair on the extracted routed top, in the ECO round.
* The removal miss in shift mode is on the two flops of ``u_cfg_reset`` at the southwest corner.
