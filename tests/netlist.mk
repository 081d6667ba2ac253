# ============================================================================
# netlist.mk : netlist scan shift and update latency simulations
# ============================================================================

# Each level's final netlist, else its detail-placed database. The top needs
# build/xeng/6_final.v and fails without it.
SCAN_LEVELS ?= xtile xacc xeng

.PHONY: scan-shift scan-shift-fault update-latency update-latency-fault

scan-shift:
	@failed=""; \
	for level in $(SCAN_LEVELS); do \
	  scripts/scan_shift.sh $$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: scan shift failed on$$failed"; exit 1; fi; \
	echo "PASS: scan shift on $(SCAN_LEVELS)"

# A chain with one flop left out must fail
scan-shift-fault:
	@if scripts/scan_shift.sh --fault xacc; then echo "FAIL: skipped flop not caught"; exit 1; fi; \
	echo "PASS: skipped flop caught"

update-latency:
	@scripts/update_latency.sh --rtl && scripts/update_latency.sh

# A port word offered one cycle late must fail
update-latency-fault:
	@if scripts/update_latency.sh --fault; then echo "FAIL: late offer not caught"; exit 1; fi; \
	echo "PASS: late offer caught"
