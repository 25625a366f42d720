# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster: eight tiles around the band with the top's logic (run 100)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst). The power grid and the IR report are in
[doc/power.rst](doc/power.rst).

## Status

Not signed off. The figures below come from commit d16833b, whose tile and top were built in
one working build. The tile's whole sign-off (run 098) ends in SIGNOFF PASS. The top's whole
sign-off of this layout (run 101) was killed by the machine's out-of-memory handler 8 minutes
in, while other runs shared the machine. Its lock, design, structure, placement, size and
crossings checks had passed and its netlist and parasitics had been written, and it was not run
again in this session. On the same layout, sign-off's layout group (run 102: placement, grid,
power, drop, routing), its equivalence, rtl and gate-simulation checks (run 104) and LVS (run
103, whose DRC had not ended when the session closed) passed, and the project's flat timing
and clock report read run 101's netlist and parasitics. Sign-off's timing group and DRC have
not judged this layout of the top; CI ran the function checks of both levels on the RTL. The
last whole sign-off of the top, run 087 on the run 084 layout, passed every check but the
half-duplicate goal.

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
- mutants and coverage at both levels (sign-off's function checks in CI on commit d16833b): no
  tile mutant survives, and the top's three survivors are proved equivalent
  (`make mutant-proofs`);
- the tile: SIGNOFF PASS (run 098), setup +18.2 ps, hold +7.8 ps, drop 0.216% of its 0.5%;
- the top (runs 100 to 102): routed at +29.4 ps setup and +5.8 ps hold on sign-off's extraction,
  overflow 0 and no router violation; sign-off's placement, structure, crossings and layout
  checks pass;
- port registers within 20.5 ps of the mean clock arrival at SS and 17.0 ps at FF in the flow
  (limit 45.45 ps; 44.6 ps in run 087), since each mesh unit has a clock root of its own aimed
  at that mean (runs/095-cluster-port-roots-and-grid.rst);
- the top's grid hot spots in the port strips and at the band's west end (doc/power.rst);
- flat timing of both levels across the hierarchy on the netlists and parasitics of sign-off
  runs 098 and 101 (own script): func setup +18.2 ps (+44.2 ps across a tile edge), func hold
  +6.2 ps (+20.8), shift hold +5.0 ps (+19.1), shift setup +293.5 ps;
- the clock report on the same runs: insertion 602.1 ps to the northeast tile (607.6 ps
  largest, limit 650), skew across the tiles' registers 46.6 ps (limit 120);
- CI on a clean clone of commit d16833b ("ci: every check passed").

Open:

- the top's whole sign-off of this layout (run 101 was killed, see above), and the clean
  `make signoff` from an empty build folder, which signs the design off: neither ran to its end
  in this session (the rebuild and both sign-offs take about four hours here);
- the ECO adds 7,779 hold buffers (5,252 in run 084): fewer at the mesh inputs, more on scan
  inputs, whose chains now hop between clock roots that part at the band's end buffers;
- hot spots of the power document that remain (run 102): the southwest corner rows, now the
  top's worst VSS point, where 88 input buffers of mesh port 0's response flit sit and the west
  straps no longer reach (over those rows they closed the routing); the band's west end on VDD;
  and ten delay buffers bunched in front of the band-0 north clock root. Spreading the heavy
  clock buffers beside the rails' stacks was not written;
- the hand-off (`make handoff`) was built only from runs 085 and 087, and release 1.0 has not
  been run.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +18.2 ps at sign-off; top +29.4 ps by the flow on sign-off's extraction, after placement +57.1 ps with ideal clocks | runs 098; 100 |
| hold at FF | slack >= 0 | tile +7.8 ps at sign-off; top +5.8 ps by the flow on sign-off's extraction | runs 098; 100 |
| flat timing of both levels (own script, sign-off's routed netlists and extracted wires) | slack >= 0 | met in both modes: func setup +18.2 ps (+44.2 ps across a tile edge), func hold +6.2 ps (+20.8 ps), shift hold +5.0 ps (+19.1 ps) | sign-off runs 098 and 101, `make -f scripts/analysis.mk flat-timing` |
| workload throughput (power virus) | >= 280 GB/s | 281.42 GB/s | testbench, commit b5c1db6 and later |
| half-duplicate throughput (project goal) | >= 280 GB/s | 280.91 GB/s | testbench, commit 0caa0b1 and later |
| random-port stress | 253 to 261 GB/s expected | 256.63 GB/s | testbench |
| long round trip (L = 30) | 281.63 x 32 / (12 + L) = 214.57 GB/s within 3% | 214.51 GB/s | testbench, commit eceae4c |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 20.5 ps at SS, 17.0 ps at FF (flow report, measured as sign-off measures); 44.6 ps at SS in sign-off run 087 | run 100 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles since commit b5c1db6 (13 before) | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 602.1 ps to the northeast tile's registers, 607.6 ps largest, at SS | own clock report on sign-off runs 098 and 101 |
| skew across the tiles' registers | <= 120 ps | 46.6 ps at SS; tile means within 16.7 ps, tile clock pins within 16.6 ps | own clock report on sign-off runs 098 and 101 |
| tile utilization | 70% | 68.9% | run 094 |
| outline (die-area goals) | tile <= 16,660 um2, cluster <= 185,200 um2 | tile 16,656 um2 (129.06 um square); cluster 185,178 um2 (564.948 x 327.780 um) | runs 098, 102 |
| SLVT share | <= 35% of cells | tile 8.8% synthesized, 5.9% routed; top 4.1% synthesized, 15.2% routed | own script on runs 094 and 100 |
| static IR drop, tile (at the virus power) | <= 0.5% | 0.216% (1.51 mV, worst rail) | run 098 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 1.07% (7.49 mV, band's west end), VSS 1.44% (10.05 mV, southwest corner rows), fed at the bumps; 1.53% and 1.20% in run 087 | run 102 |
| IR drop per tile copy with the top's, at 1.25 times the virus power | <= 3% | every copy within 1.21% (u_tile1 VDD); the top's own worst 1.79% (VSS) | own script (`scripts/ir_maps.py`) on runs 098 and 102 |
| cells (synthesized, as sign-off's size check counts them) | tile <= 74,000, top <= 50,000 | tile 58,374; top 40,593 (synthesis report). Placed, with the tree, repair and ECO cells: tile 66,909, top 73,752 | runs 098, 100; runs 098, 102 |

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
| `make mutant-proofs` | proofs that the mutants which survive sign-off's mutant check at the top are equivalent, and three neighbouring cases that must fail (CI runs it) |
| `make model` | the protocol models (outside CI, needs the Debian package `rumur`) |
| `make final-tile`, `make final-cluster` | one level's flow up to a stage (also `place-cluster`, `cts-cluster` and the like) |
| `make signoff` | the whole rebuild of both levels, `signoff run` on each, then flat timing, the clock report, the IR maps and the scan flush of the routed netlists (outside CI) |
| `make handoff` | the hand-off views of both levels into `build/handoff` with a manifest: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a standalone SDC for each mode and corner, IR maps and sign-off's timing reports (`HANDOFF_RUN` and `HANDOFF_TILE_RUN` name the sign-off runs) |

`build/` holds every result and is never committed.
