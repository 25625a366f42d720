# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster: eight tiles around the band with the top's logic (run 060)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off: one project goal is open (SIGNOFF OPEN). The RTL is frozen at commit e00bf5d. The tile signs
off: `signoff run signoff/gsd_tile.toml` ends in SIGNOFF PASS (runs 038 and 058), and its RTL,
constraints and flow are unchanged since. Both levels go to GDS in CI.

The top's whole sign-off of the layout of this commit (run 065, flow run 060 of commit 29c0a09,
both modes, all corners, DRC over 377 windows) ends in SIGNOFF OPEN: 29 checks pass and only
the project's own half-duplicate goal is open (271.14 GB/s against 280). It passes slack
(+30.4 ps setup at SS, +2.9 ps hold at FF), clocks (port registers within 31.4 ps of their mean
against 45.5 ps), electrical (no slew miss, every port buffered), IR drop (1.29% against 1.9%),
DRC, LVS by trace, levels and the rest. Run 061, on the same layout, judged the same figures
against the older pending list. Every open item stands in `signoff/pending` with its figure.

Closed:

- the specification, the interface and the review table (R1 to R28, and S1 to S4 of the second review);
- both protocol models (`make model`), and the workload's locked throughput goal in the testbench;
- mutants and coverage at both levels, with a test-mode phase in the `reset_both` run that
  catches test_mode inverted at a reset bypass;
- the tile: SIGNOFF PASS at every check that applies (runs 038 and 058), with the drop at 0.189% of its 0.5% share;
- the top (runs 061 and 065): every check of sign-off but the half-duplicate goal, among them slack,
  port skew, slew, port buffers, IR drop and DRC, which the run 052 and 056 layouts missed;
- flat timing of both levels across the hierarchy (own script, routed netlists and extracted
  wires of the run 060 layout): setup at SS and hold at FF met in both modes.

Open:

- the project goal of 280 GB/s at exactly half duplicates (271.14 GB/s), which the 32-entry
  tracker of the specification does not allow at a mesh round trip of up to 11 cycles;
- placed setup of the top with ideal clocks (-147.1 ps, run 060), which the tree's repair
  closes. The cause is known: the mesh units' regions stay during the placement's repair, and
  the repair legalizes its buffers outside them, up to 137 um away. Dropping the regions before
  the repair, with the response allocator held to the band's middle in global placement, gives
  +42.7 ps (runs 067 to 083, runs/066-cluster-placement-repair.rst). The routed top of that
  placement met setup and hold at sign-off after ECO changes (run 082: +9.8 and +4.1 ps) but
  missed slew on five pins by up to 17 ps, where hold buffers crowd the band's ends, so the flow
  of this commit keeps the run 060 order. Those runs also found a fault of the ECO (slew buffers
  placed at a tile's corner, 85 ps lost in run 066), whose fix is not in this commit's flow; on
  the run 060 placement the fix moved a few buffers and changed the routed setup from +13.1 to
  +12.4 ps (run 068).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +26.7 ps; top +30.4 ps at sign-off, +13.1 ps by the flow, after placement -147.1 ps with ideal clocks | run 038; runs 065, 060 |
| hold at FF | slack >= 0 | tile +5.0 ps; top +2.9 ps at sign-off (mesh1_rsp_flit[34] into its receive register), +5.9 ps by the flow | run 038; runs 065, 060 |
| flat timing of both levels (own script, routed netlists and extracted wires) | slack >= 0 | met in both modes: func SS setup +77.8 ps and FF hold +13.2 ps worst across the tile boundary, shift FF hold +9.9 ps | run 060 layout, `make -f scripts/analysis.mk flat-timing FLAT_STAGE=final` |
| workload throughput (power virus) | >= 280 GB/s | 281.44 GB/s | testbench, commit e00bf5d |
| half-duplicate throughput (project goal) | >= 280 GB/s | 271.14 GB/s (open) | testbench, commit e00bf5d |
| random-port stress | 244 to 252 GB/s expected | 247.02 GB/s | testbench, commit e00bf5d |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 31.4 ps at SS, 20.0 ps at TT, 27.6 ps at FF | run 065 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 573.1 ps at SS | run 060, the flow's clock report |
| skew across the tiles' registers | <= 120 ps | 13.1 ps at SS (523.7 to 536.8 ps) | run 060, the flow's clock report |
| tile utilization | 70% | 68.4% | run 038 |
| outline | about 1.8:1, channels <= 10 um | 564.948 x 327.780 um, 1.72:1, channels 9.6 to 9.9 um; port strips added after RTL freeze | specification, section Floorplan |
| SLVT share | <= 35% of cells | tile 6.1%; top 4.2% synthesized, 23.5% routed | runs 010, 060 |
| static IR drop, tile (at the virus power) | <= 0.5% | 0.189% (1.32 mV, worst rail) | run 038 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 1.12% (7.81 mV), VSS 1.29% (9.02 mV), fed at the 77 bumps | run 065 |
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
