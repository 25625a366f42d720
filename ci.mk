# Landing checks: function and coverage, the flow at full size to GDS, early sign-off, equivalence and the floorplan

CI := build/ci
CI_JOBS := 8

.PHONY: ci ci-selftest ci-function ci-units ci-flow ci-early ci-verify ci-floorplan

ci: ci-selftest ci-function ci-units ci-flow ci-early ci-verify ci-floorplan
	@echo "ci: every check passed"

# the project's own gates must reject a bad input
ci-selftest:
	! python3 scripts/ci_gate.py tests/cases/ci_gate/negative_slack.json --level gsd_tile --pending /dev/null > /dev/null
	! python3 scripts/ci_gate.py tests/cases/ci_gate/slew_violation.json --level gsd_cluster --pending /dev/null > /dev/null

# sign-off's function checks on the RTL and the bench, coverage included, and the proofs of
# the surviving mutants
ci-function:
	signoff lock
	signoff run signoff/gsd_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI)/gsd_tile-function
	signoff run signoff/gsd_cluster.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI)/gsd_cluster-function
	$(MAKE) mutant-proofs

# the top's unit benches: crossbar, arbiter, register port (the core reset split across its
# flops included) and the cluster's request path
ci-units:
	UNIT_OUT=$(CI)/unit-top tb/unit/top/run.sh

# both levels at full size through detailed routing, ECO and GDS, held to zero misses less
# signoff/pending at the tile's end and at the top's placement and end
ci-flow:
	$(MAKE) final-tile views-tile
	$(MAKE) final-cluster
	python3 scripts/ci_gate.py build/tile/final/metrics.json --level gsd_tile
	python3 scripts/ci_gate.py build/cluster/place/metrics.json --level gsd_cluster --stage place
	python3 scripts/ci_gate.py build/cluster/final/metrics.json --level gsd_cluster

# constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/gsd_tile.toml --early build/tile/place/gsd_tile.def -j $(CI_JOBS) --out $(CI)/gsd_tile-early
	signoff run signoff/gsd_cluster.toml --early build/cluster/place/gsd_cluster.def -j $(CI_JOBS) --out $(CI)/gsd_cluster-early

# the last netlist of the flow against the RTL, the reset X check and the scan flush
ci-verify: ci-flow
	$(MAKE) equiv-tile scan-flush-tile VERIFY_TILE_STAGE=final
	$(MAKE) equiv-cluster scan-flush-cluster xcheck VERIFY_CLUSTER_STAGE=final

# the placed levels against the floorplan and scan targets
ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py gsd_tile build/tile/place/gsd_tile.def
	python3 scripts/check_floorplan.py gsd_cluster build/cluster/place/gsd_cluster.def --lef build/tile/views/gsd_tile.lef
	python3 tests/cases/floorplan/make_cases.py
	! python3 scripts/check_floorplan.py gsd_cluster tests/cases/floorplan/bad_cluster.def --lef tests/cases/floorplan/tile.lef > /dev/null
