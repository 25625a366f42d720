# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster: eight tiles around the band with the top's logic (run 049)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The RTL is frozen at commit e00bf5d. The tile signs off: `signoff run
signoff/gsd_tile.toml` ends in SIGNOFF PASS (runs 038 and 058), and its RTL, constraints and
flow are unchanged since. Both levels go to GDS in CI.

The top's first complete sign-off (run 055, on the run 052 layout of commit 734218f) ends in
SIGNOFF FAIL. It passes 24 checks and fails slack (cfg_rst_n into the register port's
synchronizer, -288.8 ps in shift; core-side hold, -16.0 ps), clocks (port registers up to
83.2 ps from the mean arrival, against 45.5 ps), electrical (1,657 unbuffered core ports) and
levels, and leaves DRC open (via stacks of the grid) and the half-duplicate goal open. The
layout of this commit (run 056) has port strips of three rows in front of the tiles with a
buffer and hold cells for every core port, one-cut via stacks, and no hold buffers on
cfg_rst_n. Sign-off's slack check passes on it in both modes at every corner (+5.7 ps setup,
+3.7 ps hold, run 057, which ran slack and electrical only). Electrical still fails there on
the first leg of the rst_n trunk (0.540 ns against 0.32) and on 34 other ports without a
buffer. Its whole sign-off was not run for lack of time, so its DRC, clocks and levels are
not yet judged. Every open item stands in
`signoff/pending` with its figure. The picture above is of run 049.

Closed:

- the specification, the interface and the review table (R1 to R28, and S1 to S4 of the second review);
- both protocol models (`make model`), and the workload's locked throughput goal in the testbench;
- mutants and coverage at both levels, now with a test-mode phase in the `reset_both` run that
  catches test_mode inverted at a reset bypass;
- the tile: SIGNOFF PASS at every check that applies (runs 038 and 058), with the drop at 0.189% of its 0.5% share;
- the top (run 055): lock, placement, size, structure, design, equivalence, crossings, the
  power grid, parasitics, corners, coverage, RTL, power, IR drop against the bumps, LVS by
  trace, gate-level simulation, routing, mutants, constrained, exceptions and sdc.

Open:

- the whole sign-off of the run 056 layout (DRC, clocks, levels and the rest there);
- the slew of the rst_n trunk's first leg and 34 ports without a buffer (run 057);
- port skew of the top's port registers (83.2 ps against 45.5 ps at SS, run 055), which needs
  the top's tree balanced across the port registers;
- the project goal of 280 GB/s at exactly half duplicates (271.14 GB/s), which the 32-entry
  tracker of the specification does not allow at a mesh round trip of up to 11 cycles;
- placed setup of the top with ideal clocks (-158.7 ps, run 056), which the tree's repair closes.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +26.7 ps; top +5.7 ps at sign-off (run 056 layout; -288.8 ps on cfg_rst_n on the run 052 layout), -0.1 ps by the flow, after placement -158.7 ps with ideal clocks | run 038; runs 057, 055, 056 |
| hold at FF | slack >= 0 | tile +5.0 ps; top +3.7 ps at sign-off (run 056 layout; -16.0 ps on core-side inputs on the run 052 layout) | run 038; runs 057, 055 |
| flat timing of both levels, func mode (own script, routed netlists and extracted wires) | slack >= 0 | SS setup met, +76.6 ps worst across the tile boundary; FF hold -9.9 ps on the same core-side inputs | run 052 layout, `make -f scripts/analysis.mk flat-timing FLAT_STAGE=final FLAT_MODES=func` |
| workload throughput (power virus) | >= 280 GB/s | 281.44 GB/s | testbench, commit e00bf5d |
| half-duplicate throughput (project goal) | >= 280 GB/s | 271.14 GB/s (open) | testbench, commit e00bf5d |
| random-port stress | 244 to 252 GB/s expected | 247.02 GB/s | testbench, commit e00bf5d |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 595.2 ps at SS | run 049, the flow's clock report |
| skew across the tiles' registers | <= 120 ps | 21.3 ps at SS (529.2 to 550.5 ps) | run 049, the flow's clock report |
| tile utilization | 70% | 68.4% | run 038 |
| outline | about 1.8:1, channels <= 10 um | 564.948 x 327.780 um, 1.72:1, channels 9.6 to 9.9 um; port strips added after RTL freeze | specification, section Floorplan |
| SLVT share | <= 35% of cells | tile 6.1%; top 4.2% synthesized, 20.7% routed | runs 010, 049 |
| static IR drop, tile (at the virus power) | <= 0.5% | 0.189% (1.32 mV, worst rail) | run 038 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 0.62% (4.33 mV), VSS 0.86% (6.00 mV), fed at the 77 bumps | runs 050, 053 |
| cells | tile <= 74,000, top <= 50,000 | tile 58,443 synthesized, 65,801 routed; top 40,564 synthesized | run 001; run 038; run 049 |

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, unit benches, the reset X check and scan flush benches |
| `model/` | protocol models (Murphi), the reference model and the response-path cycle model |
| `constraints/` | SDC of both levels: the flow's, one file per sign-off mode, and the allocator's synthesis budget |
| `flow/` | layout scripts by stage (OpenROAD Tcl) for the tile, the top and both |
| `scripts/` | the project's own checks: SLVT share, floorplan and scan, flow gate, flat timing, clock report, IR maps |
| `signoff/` | sign-off configurations, the specification's locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the tools in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) and the `signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS at every level is signed off.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's function checks, mutants and coverage, both levels to GDS, early sign-off of the placed levels, equivalence of the routed netlists, the X check, scan flush and the floorplan check (`.ci/run` calls it) |
| `make bench` | every testbench run in the four-state simulator |
| `make model` | the protocol models (outside CI, needs the Debian package `rumur`) |
| `make final-tile`, `make final-cluster` | one level's flow up to a stage (also `place-cluster`, `cts-cluster` and the like) |
| `make signoff` | the whole rebuild of both levels, `signoff run` on each, then flat timing, the clock report, the IR maps and the scan flush of the routed netlists (outside CI) |

`build/` holds every result and is never committed.
