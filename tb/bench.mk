# Testbench of gsd_cluster: `make bench` (four-state simulator) and `make bench-verilator` (as sign-off builds it)

BENCH_DIR := build/bench
BENCH_JSON := designs/gsd_cluster.json
BENCH_TOP := gsd_cluster_tb
BENCH_THREADS := 2

# test:seed, one entry per sign-off run
BENCH_RUNS := workload:1 half_duplicate:2 random_port:3 long_latency:4 hazards:5 credits:6 \
              formats:7 scratchpad:8 mixed:9 reset_core:10 reset_cfg:11 reset_both:12
BENCH_PERIOD_NS := 0.909

bench_plusargs = +test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1)))

# $(call bench_verdict,NAME,EXIT_CODE,MILLISECONDS,LOG): a run passes when its last line
# is BENCH PASS with no BENCH FAIL, error or failed assertion, as sign-off judges it
bench_verdict = awk -v name=$(1) -v code=$(2) -v ms=$(3) ' \
  /^FIGURE / { figures = figures " " $$2 "=" $$3; next } \
  /BENCH FAIL|%Error|[Aa]ssertion failed/ { bad = 1 } \
  /^- / { next } \
  NF { last = $$0 } \
  END { ok = (code == 0 && !bad && last == "BENCH PASS"); \
        printf "%-15s %s %6.2f%s\n", name, ok ? "PASS" : "FAIL", ms / 1000, figures }' $(4)
bench_json = $(shell python3 -c 'import json,sys; d=json.load(open("$(BENCH_JSON)")); print(" ".join($(1)))')

BENCH_RTL := $(call bench_json,d["files"])
BENCH_TB := tb/gsd_tb_pkg.sv tb/gsd_cluster_tb.sv
BENCH_CELLS := tb/cells/icg_model.sv tb/cells/inv_model.sv tb/cells/ao22_model.sv
BENCH_DATA := tests/cases/fp32_add.hex tests/cases/bf16_add.hex
BENCH_SOURCES := $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)

.PHONY: bench bench-verilator bench-runs-check bench-vectors

# RTL folders are searched for modules too, as sign-off does with its include path
$(BENCH_DIR)/files.f: $(BENCH_JSON) tb/bench.mk | $(BENCH_DIR)
	printf '%s\n' $(addprefix -y ,$(sort $(dir $(BENCH_RTL)))) +libext+.sv $(BENCH_SOURCES) > $@

$(BENCH_DIR):
	mkdir -p $@

# the vectors must match what the reference model generates
bench-vectors:
	python3 model/gsd_ref.py --check

# four-state runs; reset_both also from a random two-state start of the design
bench: $(BENCH_DIR)/files.f bench-vectors
	$(if $(value simulate),,$(error bench: tools/tools.mk defines no simulate command))
	@rm -f $(BENCH_DIR)/sim.summary
	@for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/sim.$$name.log; \
	  start=$$(date +%s%N); \
	  code=0; \
	  if [ $$name = reset_both ]; then \
	    $(call simulate_random_start,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$seed,gsd_cluster,+test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || code=$$?; \
	  else \
	    $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$seed,+test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || code=$$?; \
	  fi; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call bench_verdict,$$name,$$code,$$ms,$$log) >> $(BENCH_DIR)/sim.summary; \
	done
	@cat $(BENCH_DIR)/sim.summary
	@awk '$$2 != "PASS" { failed = 1 } END { exit failed }' $(BENCH_DIR)/sim.summary

# the design description must list exactly these runs
bench-runs-check:
	@expected="$(foreach run,$(BENCH_RUNS),$(call bench_plusargs,$(run))|)"; \
	listed="$(call bench_json,[a + "|" for a in d["bench"]["plusargs"]])"; \
	if [ "$$(echo $$expected | tr -d ' ')" != "$$(echo $$listed | tr -d ' ')" ]; then \
	  echo "bench: $(BENCH_JSON) lists other runs than tb/bench.mk"; echo "  bench.mk: $$expected"; echo "  json:     $$listed"; exit 1; \
	fi

$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES) $(BENCH_DATA) | $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
	  --x-initial unique --x-assign unique $(addprefix -I,$(sort $(dir $(BENCH_RTL)))) -Mdir $(BENCH_DIR)/verilator -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/verilator.build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/bench bench-vectors bench-runs-check
	@rm -f $(BENCH_DIR)/verilator.summary
	@for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/verilator.$$name.log; \
	  start=$$(date +%s%N); \
	  code=0; \
	  $(BENCH_DIR)/verilator/bench +verilator+seed+1 +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call bench_verdict,$$name,$$code,$$ms,$$log) >> $(BENCH_DIR)/verilator.summary; \
	done
	@cat $(BENCH_DIR)/verilator.summary
	@awk '{total += $$3} END {printf "total %.1f s of the 40 s allowed\n", total; exit total > 40}' $(BENCH_DIR)/verilator.summary
	@awk '$$2 != "PASS" { failed = 1 } END { exit failed }' $(BENCH_DIR)/verilator.summary
