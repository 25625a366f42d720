Runs 049 to 052: the top closes setup
=====================================

Run 049 is the build of commit 1061116: the allocator built apart (run 046), port buffers on
every port but the core side's, the raw reset on a trunk of its own, the reset bound kept at the
synchronizers' clear pins and counted from the clock pins in operation, and a setup repair in
the ECO round. A clean clone in CI gives the same figures at the same thread counts.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
   * - placement (ideal clocks)
     - -122.0 ps
     - -8.6 ps
   * - clock tree
     - +31.8 ps
     - -3.5 ps
   * - detailed route (extracted)
     - +17.7 ps
     - -34.9 ps
   * - ECO and final (run 049)
     - +3.7 ps
     - -14.9 ps
   * - ECO and final (run 052)
     - +4.2 ps
     - -14.7 ps

Sign-off of run 049 (run 050, ``-j 6``) passed lock, rebuilt, placement, size, structure,
design, equiv, crossings, grid, parasitics, bench, macros, corners, coverage, rtl, power, lvs
and ir. It was stopped in DRC, which had checked 31 of its 377 windows in about 15 minutes, so
routing, gatesim, clocks, sdc, constrained, exceptions, levels and goals did not report.

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.016655 ns, core6_spm_wdata[57] to u_tile6/core_spm_wdata[57]
                      removal/shift/SS: -0.052231 ns, cfg_rst_n to u_cfg_reset.stage1/RESETN
   FAIL  electrical   slew/func/SS: 11 pins over; worst u_reg_port/load_slew33575/A 0.4914 ns
                      port_buffers: 1657 ports meet logic with no buffer or pad between

Run 051 tried the removal fix in the constraints (a hold check on cfg_rst_n's clear pins) and let
repair buffer the rst_n trunk: the whole top was placed again and came out at -25.5 ps routed,
in the allocator, which moves by some 30 ps from one placement to the next. So run 052 keeps
the layout of run 049 and fixes both in its ECO round instead: each pin over the slew limit
gets a strong driver or a buffer halfway along its wire, and two hold cells go ahead of
cfg_rst_n's synchronizer. Sign-off's slack and electrical checks on run 052:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 4 pins over; worst rst_n_trunk1_buffer/A 0.4707 ns,
                      u_reg_port/load_slew33575/A 0.3993 ns
                      port_buffers: 1657 ports meet logic with no buffer or pad between
   FAIL  slack        hold/func/FF: -0.016524 ns, core6_spm_wdata[57] to u_tile6/core_spm_wdata[57]
   figures: setup_slack_ns=0.007109 hold_slack_ns=-0.016524

Setup and removal are met. What is left:

* Hold on the core-side inputs (276 endpoints, -16.5 ps). The nets run from the die edge to the
  tiles' pins, where the top has no row, and the top's registers are clocked about 9 ps ahead of
  the tiles' at FF. A hold margin of about 20 ps on the tile's core-side inputs would close it.
* Four pins over the slew limit: the rst_n trunk's first leg, which legalization stretched from
  the corner to x = 160 um past the crowded mesh rows, and three repeaters of the register port
  in the west channel.
* A buffer on each core-side port.
* DRC, which needs about three hours at six cores for the top.

Run 053 is a whole sign-off of the run 052 layout, the one that commit 16ee554 rebuilds. It was
stopped in DRC after 28 of its 377 windows (about 25 minutes at six cores), and every check that
had reported passed but slack and electrical, with the figures above: lock, rebuilt, placement,
size, structure, design, crossings, parasitics, corners, grid, equiv, bench, rtl, coverage,
power, macros, lvs, gatesim, ir (VDD 0.62%, VSS 0.86% against 1.9%) and routing.

Run 054 tried to close the core-side hold in the tree: the tiles' clock buffers hang on the
branches and the top's band roots one buffer lower. After the tree the top's registers came 15.8
ps after the tiles' at SS and 5.2 ps at FF, where about 20 ps are needed, setup held (+28.2 ps),
and the routed top went to -11.4 ps with 411 tracks of overflow; the ECO round then stopped on 19
layout faults at extraction. It was not pursued in this session.
