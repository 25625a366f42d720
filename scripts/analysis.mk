# Own analysis outside sign-off: flat timing across the hierarchy, clock insertion and skew, IR maps

STA ?= sta
OPENROAD ?= openroad
ANALYSIS_THREADS := 4
ANALYSIS_DIR := build/analysis

# Flat timing reads both levels' sign-off runs. With FLAT_STAGE set to final it reads the flow's
# routed netlists and extracted parasitics instead, and with an earlier layout stage (place, cts,
# route) that stage's DEF of each level, with parasitics estimated from placement, keeping the
# clocks ideal while a level has no tree. FLAT_TILE_STAGE and FLAT_CLUSTER_STAGE take the levels
# from different stages, and CLUSTER_BUILD names another build folder of the top.
FLAT_STAGE ?= signoff
FLAT_TILE_STAGE ?= $(FLAT_STAGE)
FLAT_CLUSTER_STAGE ?= $(FLAT_STAGE)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
CLUSTER_BUILD ?= build/cluster

ifeq ($(FLAT_TILE_STAGE),signoff)
flat_tile = TILE_NETLIST=build/signoff/gsd_tile/layout/final.v TILE_SPEF=build/signoff/gsd_tile/parasitics/$(1).spef
flat_tile_export :=
else ifeq ($(FLAT_TILE_STAGE),final)
# The routed tile keeps the wires that the flow extracted at each corner
flat_tile = TILE_NETLIST=build/tile/final/gsd_tile.v TILE_SPEF=build/tile/final/gsd_tile_$(1).spef
flat_tile_export :=
else
flat_tile = TILE_NETLIST=$(ANALYSIS_DIR)/tile/$(FLAT_TILE_STAGE)/gsd_tile.v TILE_SPEF=$(ANALYSIS_DIR)/tile/$(FLAT_TILE_STAGE)/gsd_tile.spef
flat_tile_export := $(ANALYSIS_DIR)/tile/$(FLAT_TILE_STAGE)/gsd_tile.spef
endif
ifeq ($(FLAT_CLUSTER_STAGE),signoff)
flat_cluster = CLUSTER_NETLIST=build/signoff/gsd_cluster/layout/final.v CLUSTER_SPEF=build/signoff/gsd_cluster/parasitics/$(1).spef
flat_cluster_export :=
else ifeq ($(FLAT_CLUSTER_STAGE),final)
# The routed top: the flow's netlist without physical cells, and its extracted wires
flat_cluster = CLUSTER_NETLIST=$(CLUSTER_BUILD)/final/gsd_cluster_timing.v CLUSTER_SPEF=$(CLUSTER_BUILD)/final/gsd_cluster_$(1).spef
flat_cluster_export :=
else
flat_cluster = CLUSTER_NETLIST=$(ANALYSIS_DIR)/cluster/$(FLAT_CLUSTER_STAGE)/gsd_cluster.v \
	CLUSTER_SPEF=$(ANALYSIS_DIR)/cluster/$(FLAT_CLUSTER_STAGE)/gsd_cluster.spef
flat_cluster_export := $(ANALYSIS_DIR)/cluster/$(FLAT_CLUSTER_STAGE)/gsd_cluster.spef
endif
flat_inputs = $(call flat_tile,$(1)) $(call flat_cluster,$(1))
flat_exports := $(flat_tile_export) $(flat_cluster_export)
FLAT_CLOCKS ?= $(if $(filter floorplan place,$(FLAT_TILE_STAGE) $(FLAT_CLUSTER_STAGE)),ideal,propagated)
flat_name := $(FLAT_TILE_STAGE)-$(FLAT_CLUSTER_STAGE)

flat_session = $(STA) -no_splash -threads $(ANALYSIS_THREADS) -exit $(1)
export_session = $(OPENROAD) -no_splash -threads $(ANALYSIS_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing clock-report ir-maps analysis-selftest ir-selftest

## Netlist and estimated parasitics of a placed level

# The layouts are read, never made, from here: a prerequisite on them would let make rebuild
# a flow stage. A content stamp redoes the export when a layout or the script changes.
.PHONY: analysis-force
analysis-force:

.PRECIOUS: $(ANALYSIS_DIR)/tile/%/inputs.sha $(ANALYSIS_DIR)/cluster/%/inputs.sha

$(ANALYSIS_DIR)/tile/%/inputs.sha: analysis-force
	@mkdir -p $(@D)
	@sha256sum build/tile/$*/gsd_tile.def scripts/flat_timing.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANALYSIS_DIR)/cluster/%/inputs.sha: analysis-force
	@mkdir -p $(@D)
	@sha256sum build/cluster/$*/gsd_cluster.def build/tile/views/gsd_tile.lef scripts/flat_timing.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANALYSIS_DIR)/tile/%/gsd_tile.spef: $(ANALYSIS_DIR)/tile/%/inputs.sha
	EXPORT_DEF=build/tile/$*/gsd_tile.def EXPORT_NETLIST=$(@D)/gsd_tile.v EXPORT_SPEF=$@ \
		$(export_session) > $(@D)/export.log 2>&1 || { tail -5 $(@D)/export.log; exit 1; }

$(ANALYSIS_DIR)/cluster/%/gsd_cluster.spef: $(ANALYSIS_DIR)/cluster/%/inputs.sha
	EXPORT_DEF=build/cluster/$*/gsd_cluster.def EXPORT_LEF=build/tile/views/gsd_tile.lef EXPORT_NETLIST=$(@D)/gsd_cluster.v \
		EXPORT_SPEF=$@ $(export_session) > $(@D)/export.log 2>&1 || { tail -5 $(@D)/export.log; exit 1; }

## Flat timing, each mode at SS (setup) and FF (hold); every session runs before the verdict

# The modes of one corner run side by side, and the corners one after the other: at full size
# the four sessions at once outgrew the machine's 47 GB and one was killed (status 137, in the
# analysis after sign-off runs 115 and 116). Each session is judged once all have ended: a
# session that failed or printed no PASS fails the target.
flat-timing: $(flat_exports)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		out=$(ANALYSIS_DIR)/flat/$(flat_name)/$$mode/$$corner; \
		mkdir -p $$out; rm -f $$out/flat_timing.log $$out/status; \
		echo "flat timing: tile $(FLAT_TILE_STAGE), cluster $(FLAT_CLUSTER_STAGE), mode $$mode, corner $$corner, clocks $(FLAT_CLOCKS)"; \
		{ $(call flat_inputs,$$corner) CORNER=$$corner MODE=$$mode CLOCKS=$(FLAT_CLOCKS) OUT=$$out \
			$(call flat_session,scripts/flat_timing.tcl) > $$out/flat_timing.log 2>&1; echo $$? > $$out/status; } & \
	done; wait; done; \
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		out=$(ANALYSIS_DIR)/flat/$(flat_name)/$$mode/$$corner; \
		echo "flat timing: mode $$mode, corner $$corner"; \
		test "$$(cat $$out/status 2>/dev/null)" = 0 || { echo "FAIL: the session ended with status $$(cat $$out/status 2>/dev/null || echo unknown)"; status=1; }; \
		grep -E '^(FIGURE|PASS|FAIL|Error)' $$out/flat_timing.log || status=1; \
		grep -q '^PASS' $$out/flat_timing.log || status=1; \
	done; done; \
	exit $$status

## Clock insertion and skew of clk at SS, with the tree propagated

clock-report: $(flat_exports)
	@out=$(ANALYSIS_DIR)/clock/$(flat_name); \
	mkdir -p $$out; \
	status=0; \
	$(call flat_inputs,SS) CORNER=SS MODE=func CLOCKS=propagated OUT=$$out \
		$(call flat_session,scripts/clock_tree_report.tcl) > $$out/clock_tree.log 2>&1 || status=1; \
	sed -n '/^Insertion of clk/,$$p' $$out/clock_tree.log; \
	grep -E '^Error' $$out/clock_tree.log || true; \
	grep -q '^PASS' $$out/clock_tree.log || status=1; \
	exit $$status

## IR drop of each tile copy and of the top at 1.25 times the virus power, hot spots and maps

IR_IMAGES ?= doc/img

ir-maps:
	@python3 -c 'import matplotlib' 2>/dev/null || { echo "installing matplotlib for the maps"; python3 -m pip install --quiet matplotlib; }
	python3 scripts/ir_maps.py --cluster-layout $(CLUSTER_BUILD)/final --images $(IR_IMAGES) --table $(ANALYSIS_DIR)/ir/ir_drop.txt

## Bad inputs: each check must fail on them

# $(call expect_failure,CASE,COMMAND)
define expect_failure
	@if $(2) > $(ANALYSIS_DIR)/cases/$(1).log 2>&1; then echo "case $(1) passed but must fail"; exit 1; fi; \
	echo "case $(1) failed as it must: $$(grep -m1 -E '^(FAIL|Error)' $(ANALYSIS_DIR)/cases/$(1).log)"
endef

ir_cases := tests/cases/ir_maps
ir_case = python3 scripts/ir_maps.py --tile-run $(ir_cases)/$(1) --cluster-run $(ir_cases)/$(2) \
	--cluster-layout $(ir_cases)/layout --images $(ANALYSIS_DIR)/cases/ir_$(2)_$(1)
flat_case_inputs = $(call flat_inputs,SS) CORNER=SS MODE=func CLOCKS=$(FLAT_CLOCKS)

ir-selftest:
	@mkdir -p $(ANALYSIS_DIR)/cases
	@$(call ir_case,tile,cluster) > $(ANALYSIS_DIR)/cases/ir_good.log 2>&1 || { echo "case ir_good failed but must pass"; exit 1; }
	@echo "case ir_good passed as it must"
	$(call expect_failure,ir_over,$(call ir_case,tile,over))
	$(call expect_failure,ir_no_vss,$(call ir_case,tile,no_vss))
	$(call expect_failure,ir_bad_line,$(call ir_case,tile,bad_line))
	$(call expect_failure,ir_no_copy,$(call ir_case,tile,no_copy))
	$(call expect_failure,ir_no_figures,$(call ir_case,no_figures,cluster))

analysis-selftest: ir-selftest $(flat_exports)
	@mkdir -p $(ANALYSIS_DIR)/cases
	$(call expect_failure,flat_missing_spef,$(flat_case_inputs) TILE_SPEF=$(ANALYSIS_DIR)/cases/absent.spef OUT=$(ANALYSIS_DIR)/cases/flat_missing_spef \
		$(call flat_session,scripts/flat_timing.tcl))
	$(call expect_failure,flat_one_net_spef,$(flat_case_inputs) TILE_SPEF=tests/cases/flat_timing/tile_one_net.spef OUT=$(ANALYSIS_DIR)/cases/flat_one_net_spef \
		$(call flat_session,scripts/flat_timing.tcl))
	$(call expect_failure,clock_ideal,$(flat_case_inputs) OUT=$(ANALYSIS_DIR)/cases/clock_ideal CLOCKS=ideal \
		$(call flat_session,scripts/clock_tree_report.tcl))
	$(call expect_failure,clock_one_ps,$(flat_case_inputs) CLOCKS=propagated OUT=$(ANALYSIS_DIR)/cases/clock_one_ps \
		INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=1 PIN_SPREAD_LIMIT_PS=1 $(call flat_session,scripts/clock_tree_report.tcl))
