# Tool commands of the flow (see tools/README.rst for versions and steps)

THREADS := 4

SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -n 1; $(PNR) -version 2>&1 | head -n 1)

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_LIST,KEPT_UNITS,BLOCK,BLOCK_LIB)
synthesize = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) files=$(4) keep=$(5) box=$(6) box_lib=$(7) threads=$(THREADS)

# $(call layout,SCRIPT): one layout stage, pinned to THREADS
layout = $(PNR) -threads $(THREADS) -no_splash -exit $(1)

# $(call open_layout,SCRIPT): a stage in the open OpenROAD build, pinned to THREADS; it reads
# DEF, since it can't read the layout tool's database
OPEN_VERSION := $(shell $(VIEWER) -version 2>&1 | head -n 1)
open_layout = $(VIEWER) -threads $(THREADS) -no_splash -exit $(1)

# $(call picture,SCRIPT): OpenROAD's GUI without a display
picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -gui -exit $(1)

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS): four-state simulation, two threads
simulate = poppy sim --threads 2 --build-threads 2 -f $(1) --top $(2) --seed $(3) $(4)

# $(call simulate_random_start,FILE_LIST,TOP,SEED,MODULE,PLUSARGS): the same from a random start state of MODULE
simulate_random_start = poppy sim --threads 2 --build-threads 2 --two-state=random:$(3) --two-state-module $(4) -f $(1) --top $(2) --seed $(3) $(5)
