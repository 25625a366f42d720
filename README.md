# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster: eight tiles around the band with the top's logic (run 084)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off: one project goal is open (SIGNOFF OPEN). The RTL is frozen at commit e00bf5d. The tile signs
off: `signoff run signoff/gsd_tile.toml` ends in SIGNOFF PASS (runs 038, 058 and 085), and its RTL,
constraints and flow are unchanged since. Both levels go to GDS in CI.

The top's whole sign-off of the layout of this commit (run 087, flow run 084, both modes, all
corners, DRC over 377 windows) ends in SIGNOFF OPEN: 29 checks pass and only the project's own
half-duplicate goal is open (271.14 GB/s against 280). It passes slack (+10.9 ps setup at SS,
+8.1 ps hold at FF), clocks (port registers within 44.6 ps of the mean arrival at every register, against 45.5 ps),
electrical (no slew miss, worst 0.278 ns against 0.32, every port buffered), IR drop (1.53%
against 1.9%), DRC, LVS by trace, levels and the rest. Every open item stands in
`signoff/pending` with its figure. Run 087 judged the testbench of commit 94108af. The later
check of `coreT_done_last` changes no RTL or layout, and was run by the bench in both
simulators and by sign-off's bench and mutants checks at the tile level, not by a whole
sign-off.

Closed:

- the specification, the interface and the review table (R1 to R28, and S1 to S4 of the second review);
- both protocol models (`make model`), and the workload's locked throughput goal in the testbench;
- mutants and coverage at both levels, with a test-mode phase in the `reset_both` run that
  catches test_mode inverted at a reset bypass. Of the mutants that survive sign-off's draw, one
  (the tile's `retire_last`) is caught by a testbench check of `coreT_done_last`, three are
  proved equivalent (`make mutant-proofs`), and one, the tile's `busy_q` in `back_empty`, is
  argued equivalent and not proved (specification, section Verification);
- the tile: SIGNOFF PASS at every check that applies (runs 038, 058 and 085), with the drop at 0.189% of its 0.5% share;
- the top (run 087): every check of sign-off but the half-duplicate goal;
- placement of both levels within 5% of the period at SS: the top at +42.7 ps with ideal clocks
  (run 084), since the mesh regions guide global placement only and the response allocator is
  held to the band's middle there (runs/066-cluster-placement-repair.rst). Its hold with ideal
  clocks after placement is -0.009 ps, printed as -0.0, and is repaired after the tree;
- the top's ECO and final figures on parasitics extracted from the DEF as sign-off extracts
  them, which read the routed top within 0.4 ps of sign-off (runs/084-cluster-eco-extraction.rst);
- flat timing of both levels across the hierarchy (own script, on the netlists and parasitics
  of sign-off runs 085 and 087): setup at SS and hold at FF met in both modes.

Open:

- the project goal of 280 GB/s at exactly half duplicates (271.14 GB/s), which the 32-entry
  tracker of the specification does not allow at a mesh round trip of up to 11 cycles.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +26.7 ps; top +10.9 ps at sign-off, +10.5 ps by the flow, after placement +42.7 ps with ideal clocks | run 038; runs 087, 084 |
| hold at FF | slack >= 0 | tile +5.0 ps; top +8.1 ps at sign-off (mesh1_rsp_flit[241] into its receive register), +8.1 ps by the flow | run 038; runs 087, 084 |
| flat timing of both levels (own script, sign-off's routed netlists and extracted wires) | slack >= 0 | met in both modes: func setup at SS +10.9 ps worst (+56.1 ps across a tile edge), func hold at FF +5.0 ps (+19.2 ps across an edge), shift hold at FF +6.1 ps (+15.9 ps) | sign-off runs 085 and 087, `make -f scripts/analysis.mk flat-timing` |
| workload throughput (power virus) | >= 280 GB/s | 281.44 GB/s | testbench, commit e00bf5d |
| half-duplicate throughput (project goal) | >= 280 GB/s | 271.14 GB/s (open) | testbench, commit e00bf5d |
| random-port stress | 244 to 252 GB/s expected | 247.02 GB/s | testbench, commit e00bf5d |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 44.6 ps at SS, 41.8 ps at TT, 40.5 ps at FF | run 087 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 574.8 ps to the northeast tile's registers, 606.6 ps largest, at SS | own clock report on sign-off runs 085 and 087 |
| skew across the tiles' registers | <= 120 ps | 44.6 ps at SS (542.4 to 587.0 ps); tile means within 16.3 ps, tile clock pins within 15.9 ps | own clock report on sign-off runs 085 and 087 |
| tile utilization | 70% | 68.4% | run 038 |
| outline | about 1.8:1, channels <= 10 um | 564.948 x 327.780 um, 1.72:1, channels 9.6 to 9.9 um; port strips added after RTL freeze | specification, section Floorplan |
| SLVT share | <= 35% of cells | tile 6.1%; top 4.2% synthesized, 16.9% routed | runs 010, 084 |
| static IR drop, tile (at the virus power) | <= 0.5% | 0.189% (1.32 mV, worst rail) | run 038 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 1.53% (10.7 mV), VSS 1.20% (8.41 mV), fed at the bumps | run 087 |
| cells (synthesized, as sign-off's size check counts them) | tile <= 74,000, top <= 50,000 | tile 58,443; top 40,556 (40,313 without buffers and ties). Routed, with the tree, repair and ECO cells: tile 65,801, top 76,587 | run 001; run 087; runs 038, 084 |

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
| `make mutant-proofs` | proofs that three mutants which survive sign-off's mutant check are equivalent, and three neighbouring cases that must fail (CI runs it) |
| `make model` | the protocol models (outside CI, needs the Debian package `rumur`) |
| `make final-tile`, `make final-cluster` | one level's flow up to a stage (also `place-cluster`, `cts-cluster` and the like) |
| `make signoff` | the whole rebuild of both levels, `signoff run` on each, then flat timing, the clock report, the IR maps and the scan flush of the routed netlists (outside CI) |

`build/` holds every result and is never committed.
