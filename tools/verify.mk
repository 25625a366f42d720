# Verification checks outside sign-off: equivalence, four-state reset check, scan flush

VERIFY := build/verify
VERIFY_THREADS := 2
VERIFY_RTL = $(sort $(wildcard rtl/*.sv))

# Netlists under check: the last stage of each level's flow
VERIFY_TILE_STAGE ?= place
VERIFY_CLUSTER_STAGE ?= place
VERIFY_TILE_NETLIST = build/tile/$(VERIFY_TILE_STAGE)/gsd_tile.v
VERIFY_CLUSTER_NETLIST = build/cluster/$(VERIFY_CLUSTER_STAGE)/gsd_cluster.v
VERIFY_TILE_CHAIN_REPORT = build/tile/place/scan_stitch.log
VERIFY_CLUSTER_CHAIN_REPORT = build/cluster/place/place.log

XCHECK_SEED ?= 1
SCAN_SEED ?= 1

# Cell models of the kit. They exist in RVT only, so netlist copies for simulation take
# every flavour to its RVT twin, which has the same function.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
simulation_copy = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)
verify_simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

.PHONY: verify verify-selftest equiv-tile equiv-cluster xcheck scan-flush-tile scan-flush-cluster \
	equiv-tile-bad equiv-cluster-bad xcheck-bad scan-flush-tile-bad scan-flush-small

verify: equiv-tile equiv-cluster xcheck scan-flush-tile scan-flush-cluster
verify-selftest: equiv-tile-bad equiv-cluster-bad xcheck-bad scan-flush-tile-bad scan-flush-small

$(VERIFY)/rtl.f: FORCE
	@mkdir -p $(VERIFY)
	@printf '%s\n' $(VERIFY_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

## Equivalence of the layout netlists against the RTL

equiv-tile: $(VERIFY)/rtl.f
	tools/eqcheck/run_equiv.sh --top gsd_tile --netlist $(VERIFY_TILE_NETLIST) --stages build/tile/synth/stages \
		--rtl $(VERIFY)/rtl.f --work $(VERIFY)/equiv-tile --clock clk --threads $(VERIFY_THREADS)

equiv-cluster: $(VERIFY)/rtl.f
	tools/eqcheck/run_equiv.sh --top gsd_cluster --netlist $(VERIFY_CLUSTER_NETLIST) --stages build/cluster/synth/stages --stages build/cluster/alloc/stages \
		--rtl $(VERIFY)/rtl.f --work $(VERIFY)/equiv-cluster --clock clk --clock cfg_clk --blackbox gsd_tile \
		--threads $(VERIFY_THREADS)

# One gate changed in a copy of the netlist: the check must answer "not equivalent" (exit 1)
equiv-tile-bad: $(VERIFY)/rtl.f
	mkdir -p $(VERIFY)/equiv-tile-bad
	python3 tests/cases/verify/mutate_netlist.py $(VERIFY_TILE_NETLIST) $(VERIFY)/equiv-tile-bad/gsd_tile.v --seed 1 --under u_tracker
	status=0; tools/eqcheck/run_equiv.sh --top gsd_tile --netlist $(VERIFY)/equiv-tile-bad/gsd_tile.v \
		--stages build/tile/synth/stages --rtl $(VERIFY)/rtl.f --work $(VERIFY)/equiv-tile-bad/run --clock clk \
		--threads $(VERIFY_THREADS) || status=$$?; \
	test $$status -eq 1
	grep -q 'NOT-EQUIVALENT' $(VERIFY)/equiv-tile-bad/run/eqcheck.out
	@echo "equiv-tile-bad: failed as expected"

equiv-cluster-bad: $(VERIFY)/rtl.f
	mkdir -p $(VERIFY)/equiv-cluster-bad
	python3 tests/cases/verify/mutate_netlist.py $(VERIFY_CLUSTER_NETLIST) $(VERIFY)/equiv-cluster-bad/gsd_cluster.v --seed 1
	status=0; tools/eqcheck/run_equiv.sh --top gsd_cluster --netlist $(VERIFY)/equiv-cluster-bad/gsd_cluster.v \
		--stages build/cluster/synth/stages --stages build/cluster/alloc/stages --rtl $(VERIFY)/rtl.f --work $(VERIFY)/equiv-cluster-bad/run \
		--clock clk --clock cfg_clk --blackbox gsd_tile --threads $(VERIFY_THREADS) || status=$$?; \
	test $$status -eq 1
	grep -q 'NOT-EQUIVALENT' $(VERIFY)/equiv-cluster-bad/run/eqcheck.out
	@echo "equiv-cluster-bad: failed as expected"

## Four-state reset check of the cluster RTL

xcheck:
	mkdir -p $(VERIFY)/xcheck
	{ echo -nospecify; echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
		echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v; echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
		printf '%s\n' $(VERIFY_RTL) tb/xcheck_tb.sv; } > $(VERIFY)/xcheck/files.f
	time $(call verify_simulate,$(VERIFY)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED)) > $(VERIFY)/xcheck/run.log 2>&1 \
		|| { grep -v warning $(VERIFY)/xcheck/run.log | head -30; exit 1; }
	grep -h '^xcheck:' $(VERIFY)/xcheck/run.log
	grep -q '^XCHECK PASS' $(VERIFY)/xcheck/run.log

# The tracker's retire_valid loses its reset in a copy of its file
xcheck-bad:
	mkdir -p $(VERIFY)/xcheck-bad
	python3 tests/cases/verify/drop_reset.py rtl/gsd_tracker.sv $(VERIFY)/xcheck-bad/gsd_tracker.sv --line "retire_valid <= 1'b0;"
	{ echo -nospecify; echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
		echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v; echo -v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
		printf '%s\n' $(filter-out rtl/gsd_tracker.sv,$(VERIFY_RTL)) $(VERIFY)/xcheck-bad/gsd_tracker.sv tb/xcheck_tb.sv; } \
		> $(VERIFY)/xcheck-bad/files.f
	! $(call verify_simulate,$(VERIFY)/xcheck-bad/files.f,xcheck_tb,$(XCHECK_SEED)) > $(VERIFY)/xcheck-bad/run.log 2>&1
	grep -m 3 'done_valid x after reset' $(VERIFY)/xcheck-bad/run.log
	! grep -q '^XCHECK PASS' $(VERIFY)/xcheck-bad/run.log
	@echo "xcheck-bad: failed as expected"

## Scan flush of the layout netlists

# $(call scan_files,DIR,DEFINES,FILES): file list of the flush bench on a prepared chain table
scan_files = { echo -nospecify; printf -- '-v %s\n' $(CELL_MODELS); echo +incdir+$(1); $(2) printf '%s\n' $(3) tb/scan_flush_tb.sv; } > $(1)/files.f

# $(call scan_flush,DIR): run it; only a clean exit with the pass line passes
define scan_flush
	time $(call verify_simulate,$(1)/files.f,scan_flush_tb,$(SCAN_SEED)) > $(1)/run.log 2>&1 \
		|| { grep -v warning $(1)/run.log | head -30; exit 1; }
	grep -h '^chain\|^SCAN FLUSH' $(1)/run.log | tail -6
	grep -q '^SCAN FLUSH PASS' $(1)/run.log
endef

$(VERIFY)/scan-tile/chains.json: $(VERIFY_TILE_NETLIST) scripts/scan_chains.py
	mkdir -p $(VERIFY)/scan-tile
	python3 scripts/scan_chains.py $< --top gsd_tile --report $(VERIFY_TILE_CHAIN_REPORT) \
		--svh $(VERIFY)/scan-tile/scan_chains.svh --stub $(VERIFY)/scan-tile/gsd_tile_stub.v --json $@

scan-flush-tile: $(VERIFY)/scan-tile/chains.json
	$(call simulation_copy,$(VERIFY_TILE_NETLIST),$(VERIFY)/scan-tile/gsd_tile_sim.v)
	$(call scan_files,$(VERIFY)/scan-tile,,$(VERIFY)/scan-tile/gsd_tile_sim.v)
	$(call scan_flush,$(VERIFY)/scan-tile)

# Tiles take part by their shift view, built from the tile netlist's own chain listing
scan-flush-cluster: $(VERIFY)/scan-tile/chains.json
	mkdir -p $(VERIFY)/scan-cluster
	python3 scripts/scan_chains.py $(VERIFY_CLUSTER_NETLIST) --top gsd_cluster --block gsd_tile=$< \
		--report $(VERIFY_CLUSTER_CHAIN_REPORT) --svh $(VERIFY)/scan-cluster/scan_chains.svh \
		--json $(VERIFY)/scan-cluster/chains.json
	$(call simulation_copy,$(VERIFY_CLUSTER_NETLIST),$(VERIFY)/scan-cluster/gsd_cluster_sim.v)
	$(call scan_files,$(VERIFY)/scan-cluster,echo +define+SCAN_CLUSTER;,$(VERIFY)/scan-tile/gsd_tile_stub.v $(VERIFY)/scan-cluster/gsd_cluster_sim.v)
	$(call scan_flush,$(VERIFY)/scan-cluster)

# One scan flop of the tile with its scan enable tied low
scan-flush-tile-bad:
	mkdir -p $(VERIFY)/scan-tile-bad
	python3 tests/cases/verify/break_scan_enable.py $(VERIFY_TILE_NETLIST) $(VERIFY)/scan-tile-bad/gsd_tile.v --seed 1
	python3 scripts/scan_chains.py $(VERIFY)/scan-tile-bad/gsd_tile.v --top gsd_tile --svh $(VERIFY)/scan-tile-bad/scan_chains.svh
	$(call simulation_copy,$(VERIFY)/scan-tile-bad/gsd_tile.v,$(VERIFY)/scan-tile-bad/gsd_tile_sim.v)
	$(call scan_files,$(VERIFY)/scan-tile-bad,,$(VERIFY)/scan-tile-bad/gsd_tile_sim.v)
	! $(call verify_simulate,$(VERIFY)/scan-tile-bad/files.f,scan_flush_tb,$(SCAN_SEED)) > $(VERIFY)/scan-tile-bad/run.log 2>&1
	grep -m 4 'ERROR\|[1-9][0-9]* mismatches' $(VERIFY)/scan-tile-bad/run.log
	! grep -q '^SCAN FLUSH PASS' $(VERIFY)/scan-tile-bad/run.log
	@echo "scan-flush-tile-bad: failed as expected"

# The cluster bench on a small stitched netlist of its own, with the tile's shift view
scan-flush-small: $(VERIFY)/scan-tile/chains.json
	mkdir -p $(VERIFY)/scan-small
	python3 tests/cases/verify/small_cluster.py $(VERIFY)/scan-small/gsd_cluster.v
	python3 scripts/scan_chains.py $(VERIFY)/scan-small/gsd_cluster.v --top gsd_cluster --block gsd_tile=$< \
		--svh $(VERIFY)/scan-small/scan_chains.svh --json $(VERIFY)/scan-small/chains.json
	$(call scan_files,$(VERIFY)/scan-small,echo +define+SCAN_CLUSTER;,$(VERIFY)/scan-tile/gsd_tile_stub.v $(VERIFY)/scan-small/gsd_cluster.v)
	$(call scan_flush,$(VERIFY)/scan-small)
