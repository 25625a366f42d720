# Sparse gather-scatter DMA cluster

This is the gather-scatter DMA cluster of a graph-neural-network accelerator, in the ASAP7 PDK
at 1.1 GHz. Eight compute cores each send a stream of row indices to their tile. A tile fetches
each row once over a four-port mesh, however many indices name it, and adds the returned 32-byte
row into a slot of its scratchpad as eight FP32 or sixteen bfloat16 values. The cluster is two
levels: eight copies of the hardened tile `gsd_tile` and the top `gsd_cluster`, which holds the
mesh ports, the response crossbar, the request arbiter and the register port.

![The routed cluster of release 1.1: eight tiles around the band with the top's logic (run 124)](doc/img/gsd_cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst). The power grid and the IR report are in
[doc/power.rst](doc/power.rst). The tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Release 1.1

Release 1.1 is commit e9f8508: the design and scripts of commit 53b0f98, the sign-off
configuration of commit 09ee70e, which lists the two address bits that the register port
ignores, and the record of the new top's figures. One clean `make signoff` of commit 53b0f98
rebuilt both levels (run 124) and signed the tile off (run 125). The release runs with
`--release` on commit e9f8508, in the same build, are runs 128 (top) and 129 (tile), and the
hand-off views come from runs 128 and 125. Every figure below comes from these runs, in one
fresh clone with an empty build folder, unless its row says otherwise. doc/release.rst lists
what the release holds and its known limits, and runs/119-register-port-core-reset.rst is the
record.

Release 1.1 differs from release 1.0 (commit df8a63e) in the top alone. Its register port reads
the core reset through one synchronizer, so an access that meets a core reset always completes,
and it returns the `ID` constant at 0x000 to 0x003 during a core reset. The top was laid out and
signed off again for it. The documents now give the throughput over 100 seeds and the rules that
the interface had left open.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 909 ps, slack >= 0 | tile +18.2 ps, top +11.9 ps at sign-off (the top by the tile's Liberty view); top +11.6 ps by the flow | sign-off runs 125, 128; flow run 124 |
| hold at FF | slack >= 0 | tile +7.8 ps, top +7.7 ps at sign-off; top +7.8 ps by the flow | sign-off runs 125, 128; flow run 124 |
| flat timing of both levels (own script, sign-off's routed netlists and extracted wires) | slack >= 0 | met in both modes: func setup +11.9 ps (+38.5 ps across a tile edge), func hold +7.8 ps (+21.4 ps), shift setup +276.0 ps, shift hold +6.9 ps (+19.0 ps) | `make -f scripts/analysis.mk flat-timing` on runs 125 and 128 |
| workload throughput (power virus) | >= 280 GB/s | 281.42 GB/s at sign-off's seed; 281.45 GB/s mean of seeds 1 to 100 (281.35 to 281.56) | sign-off run 128 (testbench); run 119 |
| half-duplicate throughput (project goal) | >= 280 GB/s, the mean of 100 seeds | 280.52 GB/s mean (single runs 278.49 to 281.16, 12 of 100 below 280); 280.91 GB/s at sign-off's seed | run 119; sign-off run 128 (testbench) |
| random-port stress | 253 to 261 GB/s expected, the mean of 100 seeds | 257.71 GB/s mean (single runs 251.84 to 263.92, 7 of 100 outside); 256.63 GB/s at sign-off's seed | run 119; sign-off run 128 (testbench) |
| long round trip (L = 30) | 281.63 x 32 / (12 + L) = 214.57 GB/s within 3% | 214.51 GB/s | sign-off run 128 (testbench) |
| port registers against their mean clock arrival | within 5% of the period (45.5 ps) at every corner | 21.2 ps at SS, 17.9 ps at TT, 17.5 ps at FF (44.6 ps at SS in sign-off run 087) | sign-off run 128 |
| mesh input to scratchpad write | <= 12 cycles | 12 cycles since commit b5c1db6 (13 before) | specification, section Pipeline |
| insertion delay to the registers | <= 650 ps | 599.1 ps to the northeast tile's registers, 603.1 ps largest (a register of the top), at SS | own clock report on runs 125 and 128 |
| skew across the tiles' registers | <= 120 ps | 54.7 ps at SS; tile means within 24.9 ps, tile clock pins within 24.7 ps | own clock report on runs 125 and 128 |
| tile utilization | 70% | 68.9% | run 124 |
| outline (die-area goals) | tile <= 16,660 um2, cluster <= 185,200 um2 | tile 16,656 um2 (129.06 um square); cluster 185,178 um2 (564.948 x 327.780 um) | sign-off runs 125, 128 |
| SLVT share | <= 35% of cells | tile 8.8% synthesized, 5.9% routed; top 4.2% synthesized, 17.4% routed | own script on run 124 |
| static IR drop, tile (at the virus power) | <= 0.5% | VDD 0.213%, VSS 0.216% (1.51 mV) | sign-off run 125 |
| static IR drop, top (at the virus power) | <= 1.9% | VDD 0.92% (6.41 mV, `clock_trunk1_buffer` at the band's west end), VSS 0.92% (6.45 mV, `clock_branch_east_buffer` in the band), fed at the bumps | sign-off run 128 |
| IR drop per tile copy with the top's, at 1.25 times the virus power | <= 3% | every copy within 1.21% (u_tile1 VDD); the top's own worst 1.15% (VSS) | own script (`scripts/ir_maps.py`) on runs 125 and 128 |
| power at the virus load (TT) | reported | 277.81 mW, 29.89 mW a tile | sign-off runs 125, 128 |
| cells (synthesized, as sign-off's size check counts them) | tile <= 74,000, top <= 50,000 | tile 58,374; top 40,562. Placed, with the tree, repair and ECO cells: tile 66,909, top 73,209 | sign-off runs 125, 128 |

## Status

Signed off. One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 53b0f98 with
an empty build folder (run 124) rebuilt both levels in 19 minutes. The tile equals run 114's,
and the top is a new layout for the register port. The tile ended in SIGNOFF PASS (run 125,
27 checks). The top's run 126 passed 29 checks and failed `structure` on `reg_addr[1:0]`, which
the register port ignores and which the configuration did not list as unread inputs. Commit
09ee70e lists them, and the structure check alone then passed (run 127). The failed check moves
no figure, so commit e9f8508 records run 126's figures. The release runs with `--release` on
that commit passed: the top in run 128 (31 checks) and the tile in run 129 (28 checks),
each with its record compared and met. The rest of `make signoff` (flat timing, clock report,
IR maps, scan flush) then ran on runs 125 and 128 in the same build and passed.

The RTL was frozen at commit e00bf5d. The freeze was lifted for two causes. The first was the
half-duplicate goal, which the goals report of sign-off run 087 left at 271.14 GB/s against 280.
Two attempts went in, each predicted on the cycle model first: a tracker entry is done when its
op enters the RMW unit (commit 5933b16, 277.90 GB/s against the model's 280.1), and a coalescer
entry is freed when its response is taken (commit 0caa0b1, 280.91 GB/s against 280.3). A review
of the changed sections found that a response reached its scratchpad write 13 cycles after the
mesh pin, against the 12 allowed, so the RMW unit now reads from the accepted op (commit
b5c1db6). The records are runs/088-entry-release.rst and runs/095-cluster-port-roots-and-grid.rst.
The second was the register port, which read the asynchronous core reset as data in several
flops at once, so that an access could hang, and which gave 0 for `ID` at 0x001 to 0x003 during
a core reset (commit 2f17025, runs/119-register-port-core-reset.rst).

Closed:

- the specification, the interface and the review tables (R1 to R28, S1 to S4, and N1 to N14
  of the review of the entry-release change);
- both protocol models (`make model`, seven variants that must fail), and all three throughput
  runs in the testbench, at sign-off's seeds and as the mean of seeds 1 to 100 (run 119):
  workload 281.42 and 281.45 GB/s, half duplicates 280.91 and 280.52 GB/s (goal 280), random
  ports 256.63 and 257.71 GB/s;
- the register port at a core reset: `reset_core` reads `ID` at every byte address of it during
  the reset, and the unit bench `regsplit` splits the port's flops at the reset's fall (1,140
  splits), both failing on the RTL before commit 2f17025;
- mutants and coverage at both levels (sign-off's function checks): no tile mutant survives,
  and the top's three survivors are proved equivalent (`make mutant-proofs`);
- both levels: SIGNOFF PASS with `--release` (runs 128 and 129) against the record of runs 125
  and 126: release 1.1;
- port registers within 5% of the period of the mean clock arrival at every corner, since each
  mesh unit has a clock root of its own aimed at that mean (runs/095-cluster-port-roots-and-grid.rst);
- flat timing of both levels across the hierarchy, the clock report, the IR table of every
  copy and the scan flush of both routed netlists, on runs 125 and 128 (figures above);
- CI on clean clones of commit 53b0f98 (about 50 minutes) and commit e9f8508 (44 minutes),
  each beside a sign-off run: "ci: every check passed". The later commits change run records
  and documents only;
- the hand-off views of both levels from runs 128 and 125 (`make handoff`, 59 files in the clean build, every standalone constraint file read back to every endpoint's slack within 0.0088 ps).

Open:

- hot spots of the power document that remain, each within its limit: the band's west end on
  VDD at `clock_trunk1_buffer`, the delay buffers in front of the band-0 north clock root, the
  east branch buffer of the trunk on VSS and the south port strip's west end. Spreading the
  heavy clock buffers beside the rails' stacks was not written. The southwest corner rows of
  release 1.0 are no longer a hot spot;
- the top's setup slack at sign-off fell from +30.4 ps (release 1.0) to +11.9 ps with the new
  placement, on the response allocator's match path; it is met and was not worked on;
- the ECO adds 5,913 hold buffers (7,779 in release 1.0);
- single rate runs: 12 of the 100 half-duplicate seeds lie below 280 GB/s and 7 of the 100
  random-port seeds outside 253 to 261 GB/s, while both means meet them;
- the register port's unit bench splits only the port's own flops and copies `port_state_q`
  whole, no test shows the removed mask on the returning register valids, and the cluster
  bench allows 64 `cfg_clk` cycles for `reg_ack` near a core reset rather than `REG_ACK_MAX`;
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
