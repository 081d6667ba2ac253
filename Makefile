# ============================================================================
# Makefile : X-engine slice build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash

# ============================================================================
# Sources
# ============================================================================

RTL_ALL    := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS     := $(wildcard models/*.sv)
SIM_CELLS  := sim/cells/ICGx2_ASAP7_75t.v

.PHONY: all ci check-reset-x rate-probe model signoff clean

all: ci

# ============================================================================
# Checks
# ============================================================================

# Everything that CI runs; the README names this target
ci:
	bash scripts/ci.sh

# Rated input on full slot-major tables; a listed miss, outside CI
rate-probe:
	bash scripts/rate_probe.sh

# Four-state simulation: no control output unknown after reset
check-reset-x:
	bash scripts/check_reset_x.sh build/reset_x $(RTL_ALL) $(MODELS) $(SIM_CELLS)

# ============================================================================
# Reference model and Murphi models
# ============================================================================

MODEL_BUILD := build/model

.PHONY: model-check model-faults model-murphi model-tables

# The Murphi models run outside CI; they need the Debian package rumur.
model: model-check model-murphi

model-check:
	mkdir -p $(MODEL_BUILD)
	python3 model/xeng_model.py check | tee $(MODEL_BUILD)/check.log; test $${PIPESTATUS[0]} -eq 0

# Every self-check of the model must fail on its bad input
model-faults:
	mkdir -p $(MODEL_BUILD)
	for fault in slots known flush rule credit bypass records window review; do \
	  if python3 model/xeng_model.py check --fault $$fault > $(MODEL_BUILD)/fault_$$fault.log; then \
	    echo "fault $$fault was not caught"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/murphi/%: murphi/%.m
	mkdir -p $(@D)
	rumur $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# The verifier exits non-zero on an error, a deadlock or a failed invariant.
model-murphi: $(MODEL_BUILD)/murphi/bank_pipeline $(MODEL_BUILD)/murphi/update_protocol
	$(MODEL_BUILD)/murphi/bank_pipeline > $(MODEL_BUILD)/murphi/bank_pipeline.log || (tail -n 60 $(MODEL_BUILD)/murphi/bank_pipeline.log; exit 1)
	grep -A2 "State Space" $(MODEL_BUILD)/murphi/bank_pipeline.log
	$(MODEL_BUILD)/murphi/update_protocol > $(MODEL_BUILD)/murphi/update_protocol.log || (tail -n 60 $(MODEL_BUILD)/murphi/update_protocol.log; exit 1)
	grep -A2 "State Space" $(MODEL_BUILD)/murphi/update_protocol.log

# Regenerates the committed tables in tests/cases from the model
model-tables:
	for kind in legal rollover illegal worst split straddle; do \
	  python3 model/xeng_model.py table --kind $$kind --out tests/cases/table_$$kind.hex; \
	done

# ============================================================================
# Flow
# ============================================================================

include flow/flow.mk

# ============================================================================
# Netlist simulations and the targets that sign-off does not measure
# ============================================================================

include tests/netlist.mk
include scripts/targets.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every level from a clean checkout to GDS, the sign-off command on each
# (partitions first, since the top's levels check reads their runs), then
# the project's own checks. A failure stops nothing: every step runs, and
# the summary lists what failed.
SIGNOFF_LEVELS := xtile xacc xeng

signoff:
	$(MAKE) --no-print-directory xtile-gds xtile-views xacc-gds xacc-views xeng-gds xeng-views
	bash scripts/signoff.sh $(SIGNOFF_LEVELS)

# ============================================================================
# Pictures
# ============================================================================

# The README's pictures of the placed slice and of each level routed
doc/images/xeng_place.png: build/xeng/3_1_global_place.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl

doc/images/%_route.png: build/%/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl

clean:
	rm -rf build/*
