# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster: eight tiles around the band with the top's logic (run 110)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst). The power grid and the IR report are in
[doc/power.rst](doc/power.rst). The tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +18.2 ps, top +30.4 ps at sign-off (the top by the tile's Liberty view); top +29.4 ps by the flow | sign-off runs 106, 111; run 110 |
| hold at FF | slack >= 0 | tile +7.8 ps, top +6.3 ps at sign-off; top +5.5 ps by the flow | sign-off runs 106, 111; run 110 |
| flat timing of both levels (own script, sign-off's routed netlists and extracted wires) | slack >= 0 | met in both modes: func setup +18.2 ps (+44.9 ps across a tile edge), func hold +6.1 ps (+20.5 ps), shift hold +4.0 ps (+18.3 ps) | sign-off runs 106 and 111, `make -f scripts/analysis.mk flat-timing` |
| workload throughput (power virus) | >= 280 GB/s | 281.42 GB/s | testbench, commit b5c1db6 and later |
| half-duplicate throughput (project goal) | >= 280 GB/s | 280.91 GB/s | testbench, commit 0caa0b1 and later |
| random-port stress | 253 to 261 GB/s expected | 256.63 GB/s | testbench |
| long round trip (L = 30) | 281.63 x 32 / (12 + L) = 214.57 GB/s within 3% | 214.51 GB/s | testbench, commit eceae4c |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 20.5 ps at SS, 18.3 ps at TT, 16.9 ps at FF; 44.6 ps at SS in sign-off run 087 | sign-off run 111 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles since commit b5c1db6 (13 before) | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 602.0 ps to the northeast tile's registers, 607.6 ps largest, at SS | own clock report on sign-off runs 106 and 111 |
| skew across the tiles' registers | <= 120 ps | 46.6 ps at SS; tile means within 16.7 ps, tile clock pins within 16.6 ps | own clock report on sign-off runs 106 and 111 |
| tile utilization | 70% | 68.9% | runs 094, 105 |
| outline (die-area goals) | tile <= 16,660 um2, cluster <= 185,200 um2 | tile 16,656 um2 (129.06 um square); cluster 185,178 um2 (564.948 x 327.780 um) | sign-off runs 106, 111 |
| SLVT share | <= 35% of cells | tile 8.8% synthesized, 5.9% routed; top 4.1% synthesized, 15.2% routed | own script on runs 105 and 110 |
| static IR drop, tile (at the virus power) | <= 0.5% | 0.216% (1.51 mV, worst rail) | sign-off runs 098, 106 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 1.07% (7.49 mV, band's west end), VSS 1.44% (10.0 mV, southwest corner rows), fed at the bumps; 1.53% and 1.20% in run 087 | sign-off run 113 (`--only levels,power,ir`; run 102 gave the same) |
| IR drop per tile copy with the top's, at 1.25 times the virus power | <= 3% | every copy within 1.21% (u_tile1 VDD); the top's own worst 1.79% (VSS) | own script (`scripts/ir_maps.py`) on runs 112 and 113 (the same on runs 098 and 102) |
| cells (synthesized, as sign-off's size check counts them) | tile <= 74,000, top <= 50,000 | tile 58,374; top 40,585. Placed, with the tree, repair and ECO cells: tile 66,909, top 73,752 | sign-off runs 106, 111 |

## Status

Not signed off. The layouts are those of commit de7a77f: the tile of run 105 (a clean rebuild,
byte for byte the tile of runs 094 and 109 but for the GDS's time stamps) and the top of run 110.
The tile's whole sign-off, run 106, ends in SIGNOFF PASS. The top's whole sign-off, run 111,
passed 29 checks (DRC, LVS, the timing audits, electrical rules, slack and the goals among them;
its power and drop left the tiles' current out) and failed one, `levels`: it wants a tile run that judged this very GDS file, and the
tile's GDS of run 109's build differed from run 106's in its time stamps alone. Tile run 112
judged that file (SIGNOFF PASS, 28 checks), and sign-off's levels, power and drop checks of the
top then ran again with it and passed (run 113: 277.11 mW with the tiles, drop VDD 1.07% and VSS
1.44%). These runs are no single sign-off, and the clean
`make signoff` did not run to its end in this session: its first run (commit 3598b4e) found one
slew miss at the top (run 107), and the two clean rebuilds with the fix (runs 108, 109) were
stopped by the flow gate on a global-route overflow of 1 and 2; runs/105-clean-rebuild.rst has
the record. Commit df286a8 writes the tile's GDS without time stamps, so that the next clean
`make signoff` can sign both levels off; it takes about three and a half hours here and must run
alone (a top sign-off holds up to 33 GB of the machine's 47).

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
- the tile: SIGNOFF PASS (run 106, on the clean rebuild of run 105), setup +18.2 ps, hold
  +7.8 ps, drop 0.216% of its 0.5%;
- the top (runs 110 and 111): routed at +29.4 ps setup and +5.5 ps hold by the flow, overflow 0,
  no router violation and no pin over its slew limit; at sign-off setup +30.4 ps at SS and hold
  +6.3 ps at FF, port registers within 20.5 ps (SS), 18.3 ps (TT) and 16.9 ps (FF) of the mean
  clock arrival (limit 45.45 ps), DRC and LVS clean, the half-duplicate goal met;
- port registers within 5% of the period of the mean clock arrival at every corner, since each
  mesh unit has a clock root of its own aimed at that mean (runs/095-cluster-port-roots-and-grid.rst);
- the top's grid hot spots of run 087 in the port strips and at the band's west end (doc/power.rst);
- flat timing of both levels across the hierarchy on the netlists and parasitics of sign-off
  runs 106 and 111 (own script): func setup +18.2 ps (+44.9 ps across a tile edge), func hold
  +6.1 ps (+20.5), shift hold +4.0 ps (+18.3), shift setup +293.5 ps;
- the clock report on the same runs: insertion 602.0 ps to the northeast tile (607.6 ps
  largest, limit 650), skew across the tiles' registers 46.6 ps (limit 120), tile clock pins
  within 16.6 ps;
- CI on clean clones of commits de7a77f and df286a8 ("ci: every check passed", 46 and 32
  minutes; the later commits change documents, run records and the flat-timing target).

Open:

- SIGNOFF PASS of the top in one run, and the clean `make signoff` from an empty build folder
  (see above); runs/signoff.csv still holds the top's figures of run 087, since runs 107 and
  111 were not fit to record, so a top sign-off without `--record` fails its record check until
  a recording run renews them;
- the ECO adds 7,779 hold buffers in run 110 (5,252 in run 084): fewer at the mesh inputs, more on
  scan inputs, whose chains now hop between clock roots that part at the band's end buffers;
- hot spots of the power document that remain (run 102, the same grid and placement): the
  southwest corner rows, the top's worst VSS point, where 88 input buffers of mesh port 0's
  response flit sit and the west straps no longer reach (over those rows they closed the
  routing); the band's west end on VDD; and ten delay buffers bunched in front of the band-0
  north clock root. Spreading the heavy clock buffers beside the rails' stacks was not written;
- the hand-off (`make handoff`) was built only from runs 085 and 087, and release 1.0 has not
  been run (`signoff run --release` compares with the record, so it needs a run of its own
  after the recording run).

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
| `make signoff` | the whole rebuild of both levels, the flow gate on both, `signoff run` on each (`SIGNOFF_FLAGS=--record` to record the figures), then flat timing, the clock report, the IR maps and the scan flush of the routed netlists (outside CI, alone on the machine) |
| `make handoff` | the hand-off views of both levels into `build/handoff` with a manifest: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a standalone SDC for each mode and corner, IR maps and sign-off's timing reports (`HANDOFF_RUN` and `HANDOFF_TILE_RUN` name the sign-off runs) |

`build/` holds every result and is never committed.
