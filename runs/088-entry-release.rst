Runs 088 to 094: the half-duplicate rate and the tile on the new RTL
====================================================================

The goals report of sign-off run 087 left ``bench_half_duplicate_gbps`` at 271.14 GB/s
against 280. The specification put the cause in the tracker: every index held its entry
18 + L cycles, and the entry was free only once the index's write had been reported. The
RTL freeze was lifted for this cause alone. Each attempt was predicted on the cycle model
(three seeds of 20,000 cycles, the tile's timing as built) before the testbench measured it.

Attempt 1 (run 088, commit 5933b16)
-----------------------------------

The entry is marked done when the RMW unit accepts its op (p + 3) instead of at the write
(p + 9), so it is held 12 + L cycles. The tile's empty condition already waited for the RMW
unit's busy flag, so the scratchpad port and the format write still wait for the last write.
The model (``rmw`` 8 to 2) predicted 280.1 GB/s; the testbench measured 277.90.

A probe of tile 0 over the testbench's steady-state window showed where the cycles went: the
lookup held an index in 22 of 2,061 cycles, 16 times for a full coalescer bank and 6 times
for a full tracker. The model's random banks stall a quarter as often (0.19% of cycles
against 0.78%).

Attempt 2 (run 089, commit 0caa0b1)
-----------------------------------

A coalescer entry was held from its miss until the last waiter of its row had been issued,
although its waiter mask moves to the response buffer when the response is taken and the
entry stops matching then. It is now freed in that cycle. The model predicted 280.3 GB/s
(its bank stalls are rare, so it saw little gain); the testbench measured 280.91, with 8 held
cycles left in tile 0, all for a full bank. Attempt 3 was not needed.

.. list-table::
   :header-rows: 1

   * - figure (GB/s)
     - before (run 087)
     - model, attempt 1
     - run 088
     - model, attempts 1 and 2
     - run 089
   * - workload
     - 281.44
     - 281.6
     - 281.42
     - 281.6
     - 281.42
   * - half duplicate (goal 280)
     - 271.14
     - 280.1
     - 277.90
     - 280.3
     - 280.91
   * - random port
     - 247.02
     - 257.1
     - 254.40
     - 257.1
     - 256.63
   * - long latency, L = 20
     - 237.10
     -
     - 276.92
     -
     - 276.92

The half-duplicate and random-port runs then failed only their expected bands, which the
testbench took from the earlier model figures.

The tile and the top on commit 0caa0b1 (runs 090 to 093)
--------------------------------------------------------

The tile's flow (run 090) closed at +18.0 ps setup and +6.1 ps hold with 66,630 cells
(68.6% of the rows). Sign-off's logic, timing and layout groups on it (run 091) passed all 18
checks, at +29.5 ps setup and +5.4 ps hold. Synthesis gave 58,752 cells (58,443 before).

The top's second ECO round then stopped (run 092): slew repair had to put a buffer ahead of a
load on the reset trunk's third tap, whose net was still held untouched from placement.
Commit aae5985 releases the trunk's nets in both rounds. The top then routed (run 093) at
+6.7 ps setup and +8.0 ps hold with overflow 0 and no router violation, but:

::

    corner slow: 1634 port registers (own mean 587.3 ps) against the mean 564.1 ps of 16838
    registers, worst 57.8 ps from it at g_tx[0].u_tx/flit_q[127]$_SDFF_PP0_/CLK, 178 beyond 45.5 ps

and the ECO added 8,591 hold buffers (5,252 in run 084). Port skew is the work of the
balancing step (issue part 3). Placement hold with ideal clocks read -0.1 ps at FF; the top
repairs hold only after the tree, so the row stands in signoff/pending.

Scratchpad read from the accepted op (run 094, commit b5c1db6)
--------------------------------------------------------------

Reading the RTL against the specification for this change showed that a response reached its
scratchpad write 13 cycles after the mesh pin, against the 12 that the requirements allow,
ever since the centre match of commit 35e6052 took the spare cycle. The fan-out's op register
and the RMW unit's first control register stood in series with nothing between them, so the
accepted op now drives the scratchpad's address register directly. The testbench's figures
did not change. The tile's flow (run 094) closed at +12.3 ps setup and +8.0 ps hold with
66,909 cells (68.9%).

Not run yet on the final RTL: the tile's whole sign-off, which waits for the testbench's
new expected bands and directed tests.
