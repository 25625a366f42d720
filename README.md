# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster of release 1.0: eight tiles around the band with the top's logic (run 114, drawn the same in run 110)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst). The power grid and the IR report are in
[doc/power.rst](doc/power.rst). The tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Release 1.0

Release 1.0 is commit df8a63e: the design and scripts of commit 59f3124, which one clean
`make signoff` rebuilt and signed off at both levels (SIGNOFF PASS, runs 115 and 116), with the
flat-timing target of commit 0b90c64 and the record of those runs. The release runs with
`--release` are runs 117 and 118, and the hand-off views come from runs 115 and 116. Every figure
below comes from these runs, in one fresh clone with an empty build folder, unless its row says
otherwise. doc/release.rst lists what the release holds and its known limits, and
runs/114-release.rst is the record.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +18.2 ps, top +30.4 ps at sign-off (the top by the tile's Liberty view); top +29.4 ps by the flow | sign-off runs 115, 116; flow run 114 |
| hold at FF | slack >= 0 | tile +7.8 ps, top +6.3 ps at sign-off; top +5.5 ps by the flow | sign-off runs 115, 116; flow run 114 |
| flat timing of both levels (own script, sign-off's routed netlists and extracted wires) | slack >= 0 | met in both modes: func setup +18.2 ps (+44.9 ps across a tile edge), func hold +6.1 ps (+20.5 ps), shift setup +293.5 ps, shift hold +4.0 ps (+18.3 ps) | `make -f scripts/analysis.mk flat-timing` on runs 115 and 116 |
| workload throughput (power virus) | >= 280 GB/s | 281.42 GB/s | sign-off run 116 (testbench) |
| half-duplicate throughput (project goal) | >= 280 GB/s | 280.91 GB/s | sign-off run 116 (testbench) |
| random-port stress | 253 to 261 GB/s expected | 256.63 GB/s | sign-off run 116 (testbench) |
| long round trip (L = 30) | 281.63 x 32 / (12 + L) = 214.57 GB/s within 3% | 214.51 GB/s | sign-off run 116 (testbench) |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 20.5 ps at SS, 18.3 ps at TT, 16.9 ps at FF (44.6 ps at SS in sign-off run 087) | sign-off run 116 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles since commit b5c1db6 (13 before) | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 602.0 ps to the northeast tile's registers, 607.6 ps largest, at SS | own clock report on runs 115 and 116 |
| skew across the tiles' registers | <= 120 ps | 46.6 ps at SS; tile means within 16.7 ps, tile clock pins within 16.6 ps | own clock report on runs 115 and 116 |
| tile utilization | 70% | 68.9% | run 114 |
| outline (die-area goals) | tile <= 16,660 um2, cluster <= 185,200 um2 | tile 16,656 um2 (129.06 um square); cluster 185,178 um2 (564.948 x 327.780 um) | sign-off runs 115, 116 |
| SLVT share | <= 35% of cells | tile 8.8% synthesized, 5.9% routed; top 4.1% synthesized, 15.2% routed | own script on run 114 |
| static IR drop, tile (at the virus power) | <= 0.5% | VDD 0.213%, VSS 0.216% (1.51 mV) | sign-off run 115 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 1.07% (7.49 mV, band's west end), VSS 1.44% (10.0 mV, southwest corner rows), fed at the bumps | sign-off run 116 |
| IR drop per tile copy with the top's, at 1.25 times the virus power | <= 3% | every copy within 1.21% (u_tile1 VDD); the top's own worst 1.79% (VSS) | own script (`scripts/ir_maps.py`) on runs 115 and 116 |
| power at the virus load (TT) | reported | 277.11 mW, 29.89 mW a tile | sign-off runs 115, 116 |
| cells (synthesized, as sign-off's size check counts them) | tile <= 74,000, top <= 50,000 | tile 58,374; top 40,585. Placed, with the tree, repair and ECO cells: tile 66,909, top 73,752 | sign-off runs 115, 116 |

## Status

Signed off. One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 59f3124 with
an empty build folder (run 114, alone on the machine) rebuilt both levels in 20 minutes, equal to
runs 105 and 110, and both levels ended in SIGNOFF PASS: the tile in run 115 (27 checks) and the
top in run 116 (30 checks, `levels` included). The make then failed in its own flat timing,
whose four sessions side by side outgrew the machine's memory (one killed, status 137); commit
0b90c64 runs them two at a time, and the rest of `make signoff` (flat timing, clock report, IR
maps, scan flush) then passed in the same build. The release runs with `--release`, on
commit df8a63e in the same build, passed too: the tile in run 117 (28 checks) and the top in
run 118 (31 checks), each with its record compared and met.

The RTL was frozen at commit e00bf5d. The freeze was lifted for one cause, the half-duplicate
goal, which the goals report of sign-off run 087 left at 271.14 GB/s against 280. Two attempts
went in, each predicted on the cycle model first: a tracker entry is done when its op enters
the RMW unit (commit 5933b16, 277.90 GB/s against the model's 280.1), and a coalescer entry is
freed when its response is taken (commit 0caa0b1, 280.91 GB/s against 280.3). A review of the
changed sections found that a response reached its scratchpad write 13 cycles after the mesh
pin, against the 12 allowed, so the RMW unit now reads from the accepted op (commit b5c1db6).
The records are runs/088-entry-release.rst and runs/095-cluster-port-roots-and-grid.rst.

Closed:

- the specification, the interface and the review tables (R1 to R28, S1 to S4, and N1 to N14
  of the review of the entry-release change);
- both protocol models (`make model`, seven variants that must fail), and all three throughput
  figures in the testbench: workload 281.42 GB/s, half duplicates 280.91 GB/s (goal 280),
  random ports 256.63 GB/s;
- mutants and coverage at both levels (sign-off's function checks): no tile mutant survives,
  and the top's three survivors are proved equivalent (`make mutant-proofs`);
- both levels: SIGNOFF PASS in one clean `make signoff` (runs 115 and 116), with the record
  renewed (runs/signoff.csv);and again with `--release`
  (runs 117 and 118, SIGNOFF PASS): release 1.0;
- port registers within 5% of the period of the mean clock arrival at every corner, since each
  mesh unit has a clock root of its own aimed at that mean (runs/095-cluster-port-roots-and-grid.rst);
- the top's grid hot spots of run 087 in the port strips and at the band's west end (doc/power.rst);
- flat timing of both levels across the hierarchy, the clock report, the IR table of every
  copy and the scan flush of both routed netlists, on runs 115 and 116 (figures above);
- CI on a clean clone of commit b6fc936 ("ci: every check passed", 34 minutes); the later
  commits change run records and documents only;
- the hand-off views of both levels from runs 115 and 116 (`make handoff`, 59 files in the clean build, every standalone constraint file read back to every
  endpoint's slack).

Open:

- hot spots of the power document that remain (the same grid and placement since run 100): the
  southwest corner rows, the top's worst VSS point, where 88 input buffers of mesh port 0's
  response flit sit and the west straps no longer reach (over those rows they closed the
  routing); the band's west end on VDD; and ten delay buffers bunched in front of the band-0
  north clock root. Spreading the heavy clock buffers beside the rails' stacks was not written.
  Every drop is within its limit;
- the ECO adds 7,779 hold buffers (5,252 in run 084): fewer at the mesh inputs, more on scan
  inputs, whose chains now hop between clock roots that part at the band's end buffers;
- sign-off's DRC deck runs on a sample of windows (36 of the tile's 169, 377 of the cluster's
  1,881); the kit has no antenna rules and sign-off judges no signal integrity or
  electromigration.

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
| `make ci` | the landing checks: sign-off's function checks, mutants and coverage, the top's unit benches, both levels to GDS, early sign-off of the placed levels, equivalence of the routed netlists, the X check, scan flush and the floorplan check (`.ci/run` calls it) |
| `make bench` | every testbench run in the four-state simulator |
| `make mutant-proofs` | proofs that the mutants which survive sign-off's mutant check at the top are equivalent, and three neighbouring cases that must fail (CI runs it) |
| `make model` | the protocol models (outside CI, needs the Debian package `rumur`) |
| `make final-tile`, `make final-cluster` | one level's flow up to a stage (also `place-cluster`, `cts-cluster` and the like) |
| `make signoff` | the whole rebuild of both levels, the flow gate on both, `signoff run` on each (`SIGNOFF_FLAGS=--record` to record the figures), then flat timing, the clock report, the IR maps and the scan flush of the routed netlists (outside CI, alone on the machine) |
| `make handoff` | the hand-off views of both levels into `build/handoff` with a manifest: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a standalone SDC for each mode and corner, IR maps and sign-off's timing reports (`HANDOFF_RUN` and `HANDOFF_TILE_RUN` name the sign-off runs) |

`build/` holds every result and is never committed.
