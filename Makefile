# Gather-scatter cluster: synthesis and layout of the tile and the cluster top

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk tb/bench.mk tools/verify.mk
-include ci.mk

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/gsd_tile.json)
CLUSTER_RTL := $(call design_files,designs/gsd_cluster.json)

# Units kept as modules, so that cells are counted and timing paths named by unit
TILE_UNITS := gsd_index_in,gsd_coalescer,gsd_tracker,gsd_req_out,gsd_rsp_buffer,gsd_fanout,gsd_rmw,gsd_lane,gsd_spm,gsd_tile_regs
CLUSTER_UNITS := gsd_mesh_rx,gsd_mesh_tx,gsd_rsp_xbar,gsd_rsp_alloc,gsd_req_arb,gsd_reg_port,gsd_cluster_regs

# Content stamps: $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the digest of the
# inputs and settings changes, so a stage is redone for new content and not for new dates.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3) $(TOOL_VERSIONS) threads $(THREADS)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(dir $(1)) changed"; fi
endef

# Stage reports: $(call report,LEVEL,TOP,STAGE,SDC,PARASITICS[,MORE_ENV]), fast corner (hold) first
define report
$(6) LEVEL=$(1) TOP=$(2) STAGE=$(3) SDC=$(4) PARASITICS=$(5) CORNER=FF $(call layout,flow/common/report.tcl) > build/$(1)/$(3)/report_FF.log
$(6) LEVEL=$(1) TOP=$(2) STAGE=$(3) SDC=$(4) PARASITICS=$(5) CORNER=SS $(call layout,flow/common/report.tcl) > build/$(1)/$(3)/report_SS.log
endef

.PHONY: help FORCE synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile \
	views-tile image-tile slvt-tile synth-cluster floorplan-cluster place-cluster route-trial-cluster \
	image-cluster slvt-cluster check-floorplan signoff

help:
	@echo "tile:    synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile"
	@echo "         views-tile image-tile slvt-tile"
	@echo "cluster: synth-cluster floorplan-cluster place-cluster route-trial-cluster image-cluster"
	@echo "         slvt-cluster"
	@echo "checks:  model bench ci check-floorplan signoff"

FORCE:

## Tile

TILE_SDC := constraints/gsd_tile.sdc
T := build/tile

# Thread counts are pinned by level, because the placer and router give other results at
# other counts, and they are part of every stage's stamp
TILE_THREADS := 8
CLUSTER_THREADS := 4
$(T)/%: override private THREADS := $(TILE_THREADS)

synth-tile: $(T)/synth/metrics.json
floorplan-tile: $(T)/floorplan/metrics.json
place-tile: $(T)/place/metrics.json
cts-tile: $(T)/cts/metrics.json
route-tile: $(T)/route/metrics.json
eco-tile: $(T)/eco/metrics.json
final-tile: $(T)/final/metrics.json
views-tile: $(T)/views/gsd_tile.lef
image-tile: doc/img/gsd_tile_placed.png doc/img/gsd_tile.png

$(T)/synth/inputs.sha: FORCE
	$(call stamp,$@,designs/gsd_tile.json $(TILE_RTL) tools/synth.tcl $(TILE_SDC),$(TILE_UNITS))

$(T)/synth/gsd_tile.v: $(T)/synth/inputs.sha
	printf '%s\n' $(TILE_RTL) > $(T)/synth/rtl.f
	$(call synthesize,gsd_tile,$(T)/synth,$(TILE_SDC),$(T)/synth/rtl.f,$(TILE_UNITS),,) > $(T)/synth/synth.log 2>&1 \
		|| { tail -20 $(T)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(T)/synth/synth.log || true

$(T)/synth/metrics.json: $(T)/synth/gsd_tile.v flow/common/report.tcl flow/common/session.tcl
	$(call report,tile,gsd_tile,synth,$(TILE_SDC),none)

$(T)/floorplan/inputs.sha: FORCE $(T)/synth/gsd_tile.v
	$(call stamp,$@,$(T)/synth/gsd_tile.v $(TILE_SDC) flow/common/libraries.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl,)

$(T)/floorplan/gsd_tile.odb: $(T)/floorplan/inputs.sha $(T)/synth/gsd_tile.v
	$(call layout,flow/tile/floorplan.tcl) > $(T)/floorplan/floorplan.log
	$(call layout,flow/tile/pdn.tcl) > $(T)/floorplan/pdn.log
	grep -h 'symmetric' $(T)/floorplan/pdn.log

$(T)/floorplan/metrics.json: $(T)/floorplan/gsd_tile.odb flow/common/report.tcl flow/common/session.tcl
	$(call report,tile,gsd_tile,floorplan,$(TILE_SDC),none)

$(T)/place/inputs.sha: FORCE $(T)/floorplan/gsd_tile.odb
	$(call stamp,$@,$(T)/floorplan/gsd_tile.odb $(TILE_SDC) flow/common/session.tcl flow/common/scan_swap.tcl flow/tile/scan_swap.tcl flow/tile/global_place.tcl flow/common/scan_stitch.tcl flow/tile/scan_stitch.tcl flow/tile/detail_place.tcl,)

$(T)/place/gsd_tile.odb: $(T)/place/inputs.sha $(T)/floorplan/gsd_tile.odb
	$(call layout,flow/tile/scan_swap.tcl) > $(T)/place/scan_swap.log
	$(call layout,flow/tile/global_place.tcl) > $(T)/place/global_place.log
	$(call layout,flow/tile/scan_stitch.tcl) > $(T)/place/scan_stitch.log
	$(call layout,flow/tile/detail_place.tcl) > $(T)/place/detail_place.log
	grep -h '^scan swap:\|^chain' $(T)/place/scan_swap.log $(T)/place/scan_stitch.log

$(T)/place/metrics.json: $(T)/place/gsd_tile.odb flow/common/report.tcl flow/common/session.tcl
	$(call report,tile,gsd_tile,place,$(TILE_SDC),placement)
	cat $@

# Stage reports behind the clock tree: $(call tree_report,STAGE,PARASITICS), fast corner first
define tree_report
LEVEL=tile TOP=gsd_tile STAGE=$(1) SDC=$(TILE_SDC) PARASITICS=$(2) CORNER=FF $(call layout,flow/common/tree_report.tcl) > $(T)/$(1)/report_FF.log
LEVEL=tile TOP=gsd_tile STAGE=$(1) SDC=$(TILE_SDC) PARASITICS=$(2) CORNER=SS $(call layout,flow/common/tree_report.tcl) > $(T)/$(1)/report_SS.log
endef

$(T)/cts/inputs.sha: FORCE $(T)/place/gsd_tile.odb
	$(call stamp,$@,$(T)/place/gsd_tile.odb $(TILE_SDC) flow/common/corners.tcl flow/common/session.tcl flow/tile/cts.tcl,)

$(T)/cts/gsd_tile.odb: $(T)/cts/inputs.sha $(T)/place/gsd_tile.odb
	$(call layout,flow/tile/cts.tcl) > $(T)/cts/cts.log
	grep -h 'CTS-0901\|RSZ-0032' $(T)/cts/cts.log

$(T)/cts/metrics.json: $(T)/cts/gsd_tile.odb flow/common/tree_report.tcl flow/common/session.tcl
	$(call tree_report,cts,placement)
	cat $@

$(T)/route/inputs.sha: FORCE $(T)/cts/gsd_tile.odb
	$(call stamp,$@,$(T)/cts/gsd_tile.odb $(TILE_SDC) flow/common/corners.tcl flow/common/session.tcl flow/common/route_figures.tcl flow/tile/global_route.tcl flow/tile/detail_route.tcl,)

$(T)/route/gsd_tile.odb: $(T)/route/inputs.sha $(T)/cts/gsd_tile.odb
	$(call layout,flow/tile/global_route.tcl) > $(T)/route/global_route.log
	$(call layout,flow/tile/detail_route.tcl) > $(T)/route/detail_route.log
	grep -h '^overflow\|^router violations' $(T)/route/global_route.log $(T)/route/detail_route.log

$(T)/route/metrics.json: $(T)/route/gsd_tile.odb flow/common/tree_report.tcl flow/common/session.tcl
	$(call tree_report,route,extraction)
	cat $@

# ECO round. SIGNOFF_PARASITICS=DIR on the command line (the parasitics folder of a sign-off
# run of the final tile) starts it from that final tile with the sign-off wires; without it
# the routed tile is extracted and repaired.
SIGNOFF_PARASITICS ?=
ECO_SOURCES := $(T)/route/gsd_tile.odb
ifneq ($(SIGNOFF_PARASITICS),)
ECO_SOURCES += $(T)/final/gsd_tile.odb $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef
endif
$(T)/eco/inputs.sha: FORCE $(T)/route/gsd_tile.odb
	$(call stamp,$@,$(ECO_SOURCES) $(TILE_SDC) flow/common/corners.tcl flow/common/session.tcl flow/common/route_figures.tcl flow/tile/eco.tcl,$(SIGNOFF_PARASITICS))

$(T)/eco/gsd_tile.odb: $(T)/eco/inputs.sha $(T)/route/gsd_tile.odb
	SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(call layout,flow/tile/eco.tcl) > $(T)/eco/eco.log
	grep -h '^worst slack\|^router violations' $(T)/eco/eco.log

$(T)/eco/metrics.json: $(T)/eco/gsd_tile.odb flow/common/tree_report.tcl flow/common/session.tcl
	$(call tree_report,eco,extraction)
	cat $@

$(T)/final/inputs.sha: FORCE $(T)/eco/gsd_tile.odb
	$(call stamp,$@,$(T)/eco/gsd_tile.odb flow/common/libraries.tcl flow/common/route_figures.tcl flow/tile/finish.tcl,)

$(T)/final/gsd_tile.odb: $(T)/final/inputs.sha $(T)/eco/gsd_tile.odb
	$(call layout,flow/tile/finish.tcl) > $(T)/final/finish.log
	grep -h 'Placed .* filler\|pin shapes' $(T)/final/finish.log
	grep -h 'ERROR' $(T)/final/merge.log && exit 1 || true

# The tile's GDS is written by the finishing stage
$(T)/final/gsd_tile.gds: $(T)/final/gsd_tile.odb
	test -s $@

$(T)/final/metrics.json: $(T)/final/gsd_tile.odb flow/common/tree_report.tcl flow/common/session.tcl
	$(call tree_report,final,extraction)
	cat $@

# Abstract for the top from the routed tile, one corner a session
TILE_VIEW_STAGE := final
$(T)/views/gsd_tile.lef: $(T)/$(TILE_VIEW_STAGE)/gsd_tile.odb flow/common/routed_views.tcl flow/common/session.tcl $(TILE_SDC)
	mkdir -p $(T)/views
	for corner in FF TT SS; do \
		LEVEL=tile TOP=gsd_tile STAGE=$(TILE_VIEW_STAGE) SDC=$(TILE_SDC) CORNER=$$corner \
			$(call layout,flow/common/routed_views.tcl) > $(T)/views/views_$$corner.log; \
	done

doc/img/gsd_tile.png: $(T)/final/gsd_tile.odb flow/common/layout_image.tcl
	DEF=$(T)/final/gsd_tile.def IMAGE=$@ $(call picture,flow/common/layout_image.tcl) > $(T)/final/image.log 2>&1
	test -s $@

doc/img/gsd_tile_placed.png: $(T)/place/gsd_tile.odb flow/tile/image.tcl
	$(call picture,flow/tile/image.tcl) > $(T)/place/image.log 2>&1
	test -s $@

slvt-tile: $(T)/synth/gsd_tile.v $(T)/place/gsd_tile.odb $(T)/final/gsd_tile.odb
	python3 scripts/slvt_share.py $(T)/synth/gsd_tile.v --top gsd_tile
	python3 scripts/slvt_share.py $(T)/place/gsd_tile.def
	python3 scripts/slvt_share.py $(T)/final/gsd_tile.def

## Cluster top, with the tile as a hardened block

CLUSTER_SDC := constraints/gsd_cluster.sdc
C := build/cluster
$(C)/alloc/% $(C)/synth/% $(C)/floorplan/% $(C)/grid/% $(C)/place/% $(C)/route_trial/%: override private THREADS := $(CLUSTER_THREADS)

CLUSTER_FRONT_SOURCES := flow/cluster/setup.tcl flow/cluster/metrics.tcl

synth-cluster: $(C)/synth/metrics.json
floorplan-cluster: $(C)/grid/gsd_cluster.odb
place-cluster: $(C)/place/gsd_cluster.odb
route-trial-cluster: $(C)/route_trial/metrics.json
image-cluster: doc/img/gsd_cluster_placed.png

# The response allocator is synthesized first and alone, against a budget that leaves its
# picks 150 ps for the wire to the ports (constraints/gsd_rsp_alloc.sdc), and the top takes
# its netlist. Built inside the top, its outputs got a share of the cycle guessed at the
# border of the receive ports, which synthesis builds once for their four places, and the
# match missed by about 200 ps.
ALLOC_SDC := constraints/gsd_rsp_alloc.sdc

$(C)/alloc/inputs.sha: FORCE
	$(call stamp,$@,rtl/gsd_rsp_alloc.sv tools/synth.tcl $(ALLOC_SDC),)

$(C)/alloc/gsd_rsp_alloc.v: $(C)/alloc/inputs.sha
	printf '%s\n' rtl/gsd_rsp_alloc.sv > $(C)/alloc/rtl.f
	$(call synthesize,gsd_rsp_alloc,$(C)/alloc,$(ALLOC_SDC),$(C)/alloc/rtl.f,,,) > $(C)/alloc/synth.log 2>&1 \
		|| { tail -20 $(C)/alloc/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(C)/alloc/synth.log || true

$(C)/synth/inputs.sha: FORCE $(C)/alloc/gsd_rsp_alloc.v
	$(call stamp,$@,designs/gsd_cluster.json $(CLUSTER_RTL) $(C)/alloc/gsd_rsp_alloc.v tools/synth.tcl $(CLUSTER_SDC) $(wildcard $(T)/views/gsd_tile_SS.lib),$(CLUSTER_UNITS))

$(C)/synth/gsd_cluster.v: $(C)/synth/inputs.sha
	printf '%s\n' $(subst rtl/gsd_rsp_alloc.sv,$(C)/alloc/gsd_rsp_alloc.v,$(CLUSTER_RTL)) > $(C)/synth/rtl.f
	$(call synthesize,gsd_cluster,$(C)/synth,$(CLUSTER_SDC),$(C)/synth/rtl.f,$(CLUSTER_UNITS),gsd_tile,$(T)/views/gsd_tile_SS.lib) \
		> $(C)/synth/synth.log 2>&1 || { tail -20 $(C)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(C)/synth/synth.log || true

$(C)/synth/metrics.json: $(C)/synth/gsd_cluster.v flow/common/report.tcl flow/common/session.tcl
	$(call report,cluster,gsd_cluster,synth,$(CLUSTER_SDC),none,EXTRA_LEF=$(T)/views/gsd_tile.lef EXTRA_LIB=$(T)/views/gsd_tile_CORNER.lib)

$(C)/floorplan/inputs.sha: FORCE $(C)/synth/gsd_cluster.v $(T)/views/gsd_tile.lef
	$(call stamp,$@,$(C)/synth/gsd_cluster.v $(T)/views/gsd_tile.lef $(T)/views/gsd_tile_SS.lib $(T)/views/gsd_tile_FF.lib $(CLUSTER_SDC) $(CLUSTER_FRONT_SOURCES) flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/grid.tcl flow/common/scan_swap.tcl,)

$(C)/grid/gsd_cluster.odb: $(C)/floorplan/inputs.sha $(C)/synth/gsd_cluster.v $(T)/views/gsd_tile.lef
	CLUSTER_SDC=$(CLUSTER_SDC) $(call layout,flow/cluster/floorplan.tcl) > $(C)/floorplan/floorplan.log
	CLUSTER_SDC=$(CLUSTER_SDC) $(call layout,flow/cluster/pins.tcl) > $(C)/floorplan/pins.log
	CLUSTER_SDC=$(CLUSTER_SDC) $(call layout,flow/cluster/grid.tcl) > $(C)/floorplan/grid.log

$(C)/place/inputs.sha: FORCE $(C)/grid/gsd_cluster.odb
	$(call stamp,$@,$(C)/grid/gsd_cluster.odb $(CLUSTER_SDC) $(CLUSTER_FRONT_SOURCES) flow/cluster/place.tcl flow/cluster/scan_stitch.tcl,)

$(C)/place/gsd_cluster.odb: $(C)/place/inputs.sha $(C)/grid/gsd_cluster.odb
	CLUSTER_SDC=$(CLUSTER_SDC) $(call layout,flow/cluster/place.tcl) > $(C)/place/place.log

# Trial global route of the placed top: overflow, use of the band and the supply drop
$(C)/route_trial/inputs.sha: FORCE $(C)/place/gsd_cluster.odb
	$(call stamp,$@,$(C)/place/gsd_cluster.odb $(CLUSTER_SDC) flow/cluster/setup.tcl flow/cluster/metrics.tcl flow/cluster/route_trial.tcl,)

$(C)/route_trial/metrics.json: $(C)/route_trial/inputs.sha $(C)/place/gsd_cluster.odb
	CLUSTER_SDC=$(CLUSTER_SDC) $(call layout,flow/cluster/route_trial.tcl) > $(C)/route_trial/route_trial.log
	grep -h 'FLW-0040' $(C)/route_trial/route_trial.log
	cat $(C)/route_trial/ir.rpt

# Back end of the top: clock tree, route, ECO round and final layout, eight threads a stage
.PHONY: cts-cluster route-cluster eco1-cluster eco-cluster final-cluster
eco1-cluster: $(C)/eco1/gsd_cluster.odb
cts-cluster: $(C)/cts/gsd_cluster.odb
route-cluster: $(C)/route/gsd_cluster.odb
eco-cluster: $(C)/eco/gsd_cluster.odb
final-cluster: $(C)/final/metrics.json
image-cluster: doc/img/gsd_cluster.png

CLUSTER_BE_THREADS := 8
CLUSTER_BE_SOURCES := $(CLUSTER_SDC) $(T)/views/gsd_tile.lef $(T)/views/gsd_tile_SS.lib $(T)/views/gsd_tile_FF.lib \
	flow/cluster/setup.tcl flow/cluster/metrics.tcl flow/common/route_figures.tcl
cluster_stage = CLUSTER_BUILD=$(C) CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_THREADS=$(CLUSTER_BE_THREADS) $(call layout,$(1))
cluster_stage_open = CLUSTER_BUILD=$(C) CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_THREADS=$(CLUSTER_BE_THREADS) $(call open_layout,$(1))
$(C)/cts/% $(C)/route/% $(C)/eco1/% $(C)/eco/% $(C)/final/%: override private THREADS := $(CLUSTER_BE_THREADS)

$(C)/cts/inputs.sha: FORCE $(C)/place/gsd_cluster.odb
	$(call stamp,$@,$(C)/place/gsd_cluster.odb $(CLUSTER_BE_SOURCES) flow/cluster/cts.tcl flow/cluster/clock_figures.tcl flow/cluster/port_skew.tcl,)

$(C)/cts/gsd_cluster.odb: $(C)/cts/inputs.sha $(C)/place/gsd_cluster.odb
	$(call cluster_stage,flow/cluster/cts.tcl) > $(C)/cts/cts.log
	grep -h 'insertion_ps' $(C)/cts/clock_tree.rpt
	cat $(C)/cts/metrics.json

$(C)/route/inputs.sha: FORCE $(C)/cts/gsd_cluster.odb
	$(call stamp,$@,$(C)/cts/gsd_cluster.odb $(CLUSTER_BE_SOURCES) flow/cluster/global_route.tcl flow/cluster/detail_route.tcl flow/cluster/clock_figures.tcl flow/cluster/port_skew.tcl,)

$(C)/route/gsd_cluster.odb: $(C)/route/inputs.sha $(C)/cts/gsd_cluster.odb
	$(call cluster_stage,flow/cluster/global_route.tcl) > $(C)/route/global_route.log
	$(call cluster_stage,flow/cluster/detail_route.tcl) > $(C)/route/detail_route.log
	grep -h '^overflow\|^router violations' $(C)/route/global_route.log $(C)/route/detail_route.log
	cat $(C)/route/metrics.json

# The ECO reads parasitics that OpenROAD's extraction takes from the routed DEF, as sign-off
# takes them (flow/cluster/extract.tcl): first of the routed top, then of the first round's
# layout. The layout stages' own extraction read the long band nets faster than sign-off's
# (runs 075 and 082; tools/README.rst).
EXTRACT_SOURCES := flow/cluster/extract.tcl flow/cluster/setup.tcl flow/cluster/metrics.tcl $(T)/views/gsd_tile.lef

$(C)/eco1/extract.sha: FORCE $(C)/route/gsd_cluster.odb
	$(call stamp,$@,$(C)/route/gsd_cluster.def $(EXTRACT_SOURCES),$(OPEN_VERSION))

$(C)/eco1/route.spef: $(C)/eco1/extract.sha
	EXTRACT_DEF=$(C)/route/gsd_cluster.def EXTRACT_SPEF=$@ $(call cluster_stage_open,flow/cluster/extract.tcl) > $(C)/eco1/extract.log

$(C)/eco1/inputs.sha: FORCE $(C)/route/gsd_cluster.odb $(C)/eco1/route.spef
	$(call stamp,$@,$(C)/route/gsd_cluster.odb $(C)/eco1/route.spef $(CLUSTER_BE_SOURCES) flow/cluster/eco1.tcl flow/cluster/eco_procs.tcl flow/cluster/clock_figures.tcl flow/cluster/port_skew.tcl,)

$(C)/eco1/gsd_cluster.odb: $(C)/eco1/inputs.sha $(C)/route/gsd_cluster.odb
	$(call cluster_stage,flow/cluster/eco1.tcl) > $(C)/eco1/eco1.log
	grep -h '^worst slack\|^router violations\|^slew round' $(C)/eco1/eco1.log

$(C)/eco/extract.sha: FORCE $(C)/eco1/gsd_cluster.odb
	$(call stamp,$@,$(C)/eco1/gsd_cluster.def $(EXTRACT_SOURCES),$(OPEN_VERSION))

$(C)/eco/eco1.spef: $(C)/eco/extract.sha
	EXTRACT_DEF=$(C)/eco1/gsd_cluster.def EXTRACT_SPEF=$@ $(call cluster_stage_open,flow/cluster/extract.tcl) > $(C)/eco/extract.log

$(C)/eco/inputs.sha: FORCE $(C)/eco1/gsd_cluster.odb $(C)/eco/eco1.spef
	$(call stamp,$@,$(C)/eco1/gsd_cluster.odb $(C)/eco/eco1.spef $(CLUSTER_BE_SOURCES) flow/cluster/eco.tcl flow/cluster/eco_procs.tcl flow/cluster/clock_figures.tcl flow/cluster/port_skew.tcl,)

$(C)/eco/gsd_cluster.odb: $(C)/eco/inputs.sha $(C)/eco1/gsd_cluster.odb
	$(call cluster_stage,flow/cluster/eco.tcl) > $(C)/eco/eco.log
	grep -h '^worst slack\|^router violations\|^slew round' $(C)/eco/eco.log
	cat $(C)/eco/metrics.json

$(C)/final/inputs.sha: FORCE $(C)/eco/gsd_cluster.odb
	$(call stamp,$@,$(C)/eco/gsd_cluster.odb $(CLUSTER_BE_SOURCES) $(T)/final/gsd_tile.gds flow/cluster/finish.tcl,)

$(C)/final/gsd_cluster.odb: $(C)/final/inputs.sha $(C)/eco/gsd_cluster.odb $(T)/final/gsd_tile.gds
	$(call cluster_stage,flow/cluster/finish.tcl) > $(C)/final/finish.log
	grep -h 'Placed .* filler' $(C)/final/finish.log
	grep -h 'ERROR' $(C)/final/merge.log && exit 1 || true
	test -s $(C)/final/gsd_cluster.gds

# Final parasitics as sign-off extracts them, one SPEF for both corners (the kit has one set
# of rules), and the final figures on them
$(C)/final/extract.sha: FORCE $(C)/final/gsd_cluster.odb
	$(call stamp,$@,$(C)/final/gsd_cluster.def $(EXTRACT_SOURCES),$(OPEN_VERSION))

$(C)/final/gsd_cluster_SS.spef: $(C)/final/extract.sha
	EXTRACT_DEF=$(C)/final/gsd_cluster.def EXTRACT_SPEF=$@ $(call cluster_stage_open,flow/cluster/extract.tcl) > $(C)/final/extract.log
	ln -f $@ $(C)/final/gsd_cluster_FF.spef

$(C)/final/report.sha: FORCE $(C)/final/gsd_cluster.odb $(C)/final/gsd_cluster_SS.spef
	$(call stamp,$@,$(C)/final/gsd_cluster.odb $(C)/final/gsd_cluster_SS.spef $(CLUSTER_BE_SOURCES) flow/cluster/final_report.tcl flow/cluster/eco_procs.tcl flow/cluster/clock_figures.tcl flow/cluster/port_skew.tcl,)

$(C)/final/metrics.json: $(C)/final/report.sha
	$(call cluster_stage,flow/cluster/final_report.tcl) > $(C)/final/final_report.log
	grep -h 'insertion_ps' $(C)/final/clock_tree.rpt
	cat $@

doc/img/gsd_cluster.png: $(C)/final/gsd_cluster.odb flow/cluster/image.tcl
	IMAGE_STAGE=final IMAGE_FILE=$@ $(call picture,flow/cluster/image.tcl) > $(C)/final/image.log 2>&1
	test -s $@

doc/img/gsd_cluster_placed.png: $(C)/place/gsd_cluster.odb flow/cluster/image.tcl
	$(call picture,flow/cluster/image.tcl) > $(C)/place/image.log 2>&1
	test -s $@

slvt-cluster: $(C)/synth/gsd_cluster.v $(C)/place/gsd_cluster.odb $(C)/final/gsd_cluster.odb
	python3 scripts/slvt_share.py $(C)/synth/gsd_cluster.v --top gsd_cluster
	python3 scripts/slvt_share.py $(C)/place/gsd_cluster.def
	python3 scripts/slvt_share.py $(C)/final/gsd_cluster.def

## Floorplan rules of both placed levels, and the check's own failing case

check-floorplan: $(T)/place/gsd_tile.def $(C)/place/gsd_cluster.def
	python3 scripts/check_floorplan.py gsd_tile $(T)/place/gsd_tile.def
	python3 scripts/check_floorplan.py gsd_cluster $(C)/place/gsd_cluster.def --lef $(T)/views/gsd_tile.lef
	python3 tests/cases/floorplan/make_cases.py
	python3 scripts/check_floorplan.py gsd_cluster tests/cases/floorplan/good_cluster.def --lef tests/cases/floorplan/tile.lef
	! python3 scripts/check_floorplan.py gsd_cluster tests/cases/floorplan/bad_cluster.def --lef tests/cases/floorplan/tile.lef

## Equivalence proofs of sign-off's surviving mutants, and three mutants that must fail

# A failing case passes here only with a counterexample (exit 1), not with an undecided proof (exit 2)
.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/mutants/prove_mutants.py add_246_bit0 lane_21_bit6 lane_21_bit22 rsp_buffer_99_valid1
	status=0; python3 tests/mutants/prove_mutants.py add_243_bit1 || status=$$?; test $$status = 1
	status=0; python3 tests/mutants/prove_mutants.py lane_21_bit7 || status=$$?; test $$status = 1
	status=0; python3 tests/mutants/prove_mutants.py rsp_buffer_99_valid0 || status=$$?; test $$status = 1

## Whole rebuild and sign-off, outside CI

# SIGNOFF_FLAGS passes options to both sign-off runs: --record writes their figures to
# runs/signoff.csv. Sign-off refuses --release beside --record, since a release compares its
# figures with the record: the release runs come after a recording run, in runs of their own.
SIGNOFF_FLAGS ?=
signoff: final-tile slvt-tile views-tile image-tile final-cluster image-cluster slvt-cluster
	python3 scripts/ci_gate.py $(T)/final/metrics.json --level gsd_tile
	python3 scripts/ci_gate.py $(C)/final/metrics.json --level gsd_cluster
	signoff run signoff/gsd_tile.toml $(SIGNOFF_FLAGS)
	signoff run signoff/gsd_cluster.toml $(SIGNOFF_FLAGS)
	$(MAKE) -f scripts/analysis.mk flat-timing clock-report ir-maps
	$(MAKE) scan-flush-tile scan-flush-cluster VERIFY_TILE_STAGE=final VERIFY_CLUSTER_STAGE=final

## Hand-off views of both levels for the chip team, into one folder

# The hand-off reads the final layouts, the tile's views and both sign-off runs, and never makes
# them, since a prerequisite on them would let make rebuild a flow stage: run make signoff first.
# Content stamps redo a step when what it read changes. HANDOFF_RUN and HANDOFF_TILE_RUN name the
# sign-off runs of the cluster and the tile for the manifest (runs/runs.csv).
.PHONY: handoff handoff-copies handoff-views handoff-sdc handoff-ir
HANDOFF_RUN ?= unrecorded
HANDOFF_TILE_RUN ?= unrecorded
H := build/handoff
HANDOFF_LEVELS := gsd_tile gsd_cluster
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Files taken as they are, each as hand-off name=source: the GDS and the tile's views from the
# flow, and the netlists, parasitics and timing reports of the sign-off runs. The sign-off
# extraction is the one that sign-off timed, so it is handed over rather than the flow's.
HANDOFF_COPIES := gsd_tile.gds=$(T)/final/gsd_tile.gds gsd_cluster.gds=$(C)/final/gsd_cluster.gds \
	gsd_tile.lef=$(T)/views/gsd_tile.lef \
	$(foreach corner,$(HANDOFF_CORNERS),gsd_tile_$(corner).lib=$(T)/views/gsd_tile_$(corner).lib) \
	$(foreach top,$(HANDOFF_LEVELS),$(top).v=build/signoff/$(top)/layout/final.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(top)_$(corner).spef=build/signoff/$(top)/parasitics/$(corner).spef \
			$(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold,\
				timing/$(top)_$(mode)_$(corner)_$(check).rpt=build/signoff/$(top)/timing/$(mode)/$(corner)/$(check).rpt))))
handoff_copied := $(foreach pair,$(HANDOFF_COPIES),$(H)/$(firstword $(subst =, ,$(pair))))

$(H)/work/copies.sha: FORCE
	$(call stamp,$@,$(foreach pair,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(pair)))),)

$(handoff_copied) &: $(H)/work/copies.sha
	mkdir -p $(H)/timing
	for pair in $(HANDOFF_COPIES); do cp $${pair#*=} $(H)/$${pair%%=*}; done

# The cluster's abstract from its final layout with the tiles' views, one corner a session. The
# constraints are the flow's without set_driving_cell, because the chip's cells drive the ports
# and a driver in the constraints is counted into every arc of the model.
handoff_cluster_views := $(H)/gsd_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(H)/gsd_cluster_$(corner).lib)

$(H)/work/cluster_views.sha: FORCE
	$(call stamp,$@,$(C)/final/gsd_cluster.odb $(CLUSTER_SDC) flow/common/libraries.tcl flow/cluster/views.tcl,)

$(handoff_cluster_views) &: $(H)/work/cluster_views.sha $(filter %.lib %.spef,$(handoff_copied))
	mkdir -p $(H)/logs
	grep -v '^set_driving_cell' $(CLUSTER_SDC) > $(H)/work/gsd_cluster_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner SDC=$(H)/work/gsd_cluster_views.sdc VIEWS=$(H) TILE_LIB=$(H)/gsd_tile_CORNER.lib \
			SPEF=$(H)/gsd_cluster_$$corner.spef $(call layout,flow/cluster/views.tcl) > $(H)/logs/gsd_cluster_views_$$corner.log; \
	done

# Standalone constraints of each mode at each corner, written on the netlist, parasitics and
# libraries that sign-off timed, then read back alone: every endpoint's setup and hold slack
# must come out as with the project's own constraints. $(call handoff_sdc,TOP,MODE,CORNER,EXTRA_INPUTS)
define handoff_sdc
$(H)/$(1)_$(2)_$(3).sdc: $(H)/$(1).v $(H)/$(1)_$(3).spef $(4) constraints/$(1).sdc constraints/$(1)_$(2).sdc \
		flow/common/libraries.tcl flow/common/standalone_sdc.tcl
	mkdir -p $(H)/work $(H)/logs
	TOP=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(H)/$(1).v SPEF=$(H)/$(1)_$(3).spef SDC_OUT=$$@ SLACKS=$(H)/work/$(1)_$(2)_$(3).slacks \
		LIBERTY_COPIES=build/signoff/$(1)/liberty EXTRA_LEF="$(filter %.lef,$(4))" EXTRA_LIB="$(filter %.lib,$(4))" STEP=write \
		$$(call open_layout,flow/common/standalone_sdc.tcl) > $(H)/logs/$(1)_$(2)_$(3)_sdc.log
	TOP=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(H)/$(1).v SPEF=$(H)/$(1)_$(3).spef SDC_OUT=$$@ SLACKS=$(H)/work/$(1)_$(2)_$(3).slacks \
		LIBERTY_COPIES=build/signoff/$(1)/liberty EXTRA_LEF="$(filter %.lef,$(4))" EXTRA_LIB="$(filter %.lib,$(4))" STEP=check \
		$$(call open_layout,flow/common/standalone_sdc.tcl) > $(H)/logs/$(1)_$(2)_$(3)_sdc_check.log
	grep -h 'endpoint slacks' $(H)/logs/$(1)_$(2)_$(3)_sdc_check.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,gsd_tile,$(mode),$(corner),))\
	$(eval $(call handoff_sdc,gsd_cluster,$(mode),$(corner),$(H)/gsd_tile.lef $(H)/gsd_tile_$(corner).lib))))
handoff_sdc_files := $(foreach top,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(H)/$(top)_$(mode)_$(corner).sdc)))

# IR maps and table of both sign-off runs at the virus load. A level over its share makes the
# script fail after it has written the table, which records the miss, and the hand-off goes on;
# a map it could not draw is missing, which the manifest fails on.
handoff_ir := $(foreach level,tile cluster,$(foreach rail,VDD VSS,$(H)/ir/ir_$(level)_$(rail).png)) $(H)/ir/ir_drop.txt

$(H)/work/ir.sha: FORCE
	$(call stamp,$@,scripts/ir_maps.py $(wildcard $(foreach top,$(HANDOFF_LEVELS),build/signoff/$(top)/report.json \
		build/signoff/$(top)/ir/*.voltage.csv build/signoff/$(top)/power/instances.tsv)),)

$(handoff_ir) &: $(H)/work/ir.sha
	@python3 -c 'import matplotlib' 2>/dev/null || { echo "installing matplotlib for the maps"; python3 -m pip install --quiet matplotlib; }
	mkdir -p $(H)/logs
	rm -f $(handoff_ir)
	python3 scripts/ir_maps.py --images $(H)/ir --table $(H)/ir/ir_drop.txt > $(H)/logs/ir_maps.log || grep -h '^FAIL' $(H)/logs/ir_maps.log
	grep -h '^PASS\|^FAIL' $(H)/logs/ir_maps.log

handoff-copies: $(handoff_copied)
handoff-views: $(handoff_cluster_views)
handoff-sdc: $(handoff_sdc_files)
handoff-ir: $(handoff_ir)

handoff: $(handoff_copied) $(handoff_cluster_views) $(handoff_sdc_files) $(handoff_ir)
	python3 scripts/handoff_manifest.py $(H) --run $(HANDOFF_RUN) --tile-run $(HANDOFF_TILE_RUN)
