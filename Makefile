# ============================================================================
# Makefile : X-engine slice build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash

# ============================================================================
# Sources
# ============================================================================

RTL_ALL    := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS     := $(wildcard models/*.sv)
SIM_CELLS  := sim/cells/ICGx2_ASAP7_75t_R.v

.PHONY: all ci check-reset-x model signoff clean

all: ci

# ============================================================================
# Checks
# ============================================================================

# Everything that CI runs; the README names this target
ci:
	bash scripts/ci.sh

# Four-state simulation: no control output unknown after reset
check-reset-x:
	bash scripts/check_reset_x.sh build/reset_x $(RTL_ALL) $(MODELS) $(SIM_CELLS)

# Murphi models of the update protocol and the bank pipeline (outside CI)
model:
	bash scripts/run_murphi.sh build/murphi

# ============================================================================
# Flow
# ============================================================================

include flow/flow.mk

clean:
	rm -rf build/*
