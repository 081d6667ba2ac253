# ============================================================================
# targets.mk : flat timing, clock insertion and design targets
# ============================================================================

# The checks read every level's final files under build/LEVEL. Setting
# TARGETS_FINAL=DIR makes them read DIR/LEVEL instead.

TARGETS_BUILD    := build/targets
TARGETS_STA      := sta -no_init -no_splash -exit
TARGETS_OPENROAD := openroad -no_init -exit -threads 3

.PHONY: targets flat-timing clock-insertion design-targets targets-faults targets-standin

targets: design-targets clock-insertion flat-timing

# Setup and hold in both modes at both corners, four sessions
flat-timing:
	mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(TARGETS_STA) scripts/flat_timing.tcl | tee $(TARGETS_BUILD)/flat_timing.log

# Insertion delay and skew of clk and rclk at both corners
clock-insertion:
	mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(TARGETS_STA) scripts/clock_insertion.tcl | tee $(TARGETS_BUILD)/clock_insertion.log

# SLVT share, utilization and channels from the final databases
design-targets:
	mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(TARGETS_OPENROAD) scripts/design_targets.tcl | tee $(TARGETS_BUILD)/design_targets.log

# Every check must fail on its bad input (about 8 minutes)
targets-faults:
	bash tests/targets/faults.sh

# ============================================================================
# Stand-in inputs
# ============================================================================

# Final-stage files made from earlier stage databases, so that the checks
# can be tried before the levels are routed. Their SPEF is the placement
# estimate, and the top gets a rough tree of its own.
STANDIN_XTILE := build/xtile/4_1_cts.odb
STANDIN_XACC  := build/xacc/4_1_cts.odb
STANDIN_XENG  := build/xeng/3_1_global_place.odb

targets-standin:
	mkdir -p $(TARGETS_BUILD)/standin
	FLOW_LEVEL=xtile STANDIN_DB=$(STANDIN_XTILE) STANDIN_OUT=$(TARGETS_BUILD)/standin \
	  $(TARGETS_OPENROAD) tests/targets/standin.tcl > $(TARGETS_BUILD)/standin_xtile.log 2>&1 \
	  || (tail -5 $(TARGETS_BUILD)/standin_xtile.log; exit 1)
	FLOW_LEVEL=xacc STANDIN_DB=$(STANDIN_XACC) STANDIN_OUT=$(TARGETS_BUILD)/standin \
	  $(TARGETS_OPENROAD) tests/targets/standin.tcl > $(TARGETS_BUILD)/standin_xacc.log 2>&1 \
	  || (tail -5 $(TARGETS_BUILD)/standin_xacc.log; exit 1)
	FLOW_LEVEL=xeng STANDIN_TREE=1 STANDIN_DB=$(STANDIN_XENG) STANDIN_OUT=$(TARGETS_BUILD)/standin \
	  $(TARGETS_OPENROAD) tests/targets/standin.tcl > $(TARGETS_BUILD)/standin_xeng.log 2>&1 \
	  || (tail -5 $(TARGETS_BUILD)/standin_xeng.log; exit 1)
