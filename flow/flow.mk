# ============================================================================
# flow.mk : synthesis and placement stages of each level
# ============================================================================

# A stage that fails after writing its database leaves none behind
.DELETE_ON_ERROR:

# Four threads a stage and eight for detailed routing and the ECO, so
# that a run repeats exactly
FLOW_THREADS           := 4
FLOW_THREADS_5_2_route := 8
FLOW_THREADS_5_3_eco   := 8
FLOW_THREADS_5_4_eco_route := 8
# The accumulator's route, and its routed ECO where flow/xacc/eco_route.tcl
# is in place, run alone while the top waits for its views
FLOW_THREADS_xacc_5_2_route := 14
FLOW_THREADS_xacc_5_4_eco_route := 14
FLOW_OPENROAD          := openroad -no_init -exit -threads $(FLOW_THREADS)

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin
# is added on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_PARTITIONS := xacc xtile

# RTL files named in a level's synthesis settings
flow_rtl = $(shell sed -n 's|^ *\(rtl/[A-Za-z0-9_]*\.sv\).*|\1|p' flow/$(1)/config.mk)

# ============================================================================
# Stage rules
# ============================================================================

# A stage's inputs by content. The stamp is rewritten only when a hash
# changes, so the dates that make compares follow the content.
# $(1) level, $(2) stage, $(3) input files
define flow_stamp
build/$(1)/$(2).inputs: $(3) flow-always
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis through OpenROAD-flow-scripts, results under build/LEVEL/orfs.
# Only the netlist is made: the stages read it afresh, and at the top the
# hardened blocks have no views yet.
# $(1) level
define flow_synth
$(call flow_stamp,$(1),1_synth,$(wildcard flow/$(1)/*.mk flow/$(1)/canonicalize.tcl) constraints/$(1).sdc $(call flow_rtl,$(1)))

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	rm -rf $$@ build/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > build/$(1)/1_synth.log 2>&1 || (tail -30 build/$(1)/1_synth.log; exit 1)
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@grep -A3 'Chip area' build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/1_synth.v
endef

# A level with its own settings for the routed ECO (flow/LEVEL/eco_route.tcl)
# runs that stage after the threshold swaps; the final stage then reads it.

# One OpenROAD stage: reads the previous database, writes its own
# $(1) level, $(2) stage, $(3) target name, $(4) script, $(5) previous output
define flow_stage
$(call flow_stamp,$(1),$(2),$(5) $(4) $(FLOW_SCRIPTS) flow/$(1)/settings.tcl constraints/$(1).sdc)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs
	rm -f $$@
	FLOW_LEVEL=$(1) openroad -no_init -exit -threads $(or $(FLOW_THREADS_$(1)_$(2)),$(FLOW_THREADS_$(2)),$(FLOW_THREADS)) $(4) > build/$(1)/$(2).log 2>&1 || (tail -30 build/$(1)/$(2).log; exit 1)
	@cat build/$(1)/reports/$(2).txt

.PHONY: $(1)-$(3)
$(1)-$(3): build/$(1)/$(2).odb
endef

# GDS of a level from its final DEF, with the blocks' GDS and abstracts at
# the top. Its inputs are stamped by content like a stage's: the stream
# carries the date that it was written, so a GDS written again, even of the
# same database, is not the GDS that a level's sign-off judged.
# $(1) level, $(2) GDS and abstracts of the hardened blocks
define flow_gds
$(call flow_stamp,$(1),6_gds,build/$(1)/6_final.odb flow/gds.sh flow/$(1)/settings.tcl $(2))

build/$(1)/6_final.gds: build/$(1)/6_gds.inputs
	flow/gds.sh $(1) > build/$(1)/6_gds.log 2>&1 || (tail -30 build/$(1)/6_gds.log; exit 1)

.PHONY: $(1)-gds
$(1)-gds: build/$(1)/6_final.gds
endef

# Scripts that every stage reads
FLOW_SCRIPTS := flow/common.tcl flow/slice.tcl flow/scan_stitch.tcl

# ============================================================================
# Partitions
# ============================================================================

define flow_partition
$(call flow_synth,$(1))
$(call flow_stage,$(1),2_1_floorplan,floorplan,flow/$(1)/floorplan.tcl,build/$(1)/1_synth.v)
$(call flow_stage,$(1),2_2_scan,scan,flow/scan_swap.tcl,build/$(1)/2_1_floorplan.odb)
$(call flow_stage,$(1),2_3_pdn,pdn,flow/pdn.tcl,build/$(1)/2_2_scan.odb)
$(call flow_stage,$(1),3_1_global_place,global-place,flow/global_place.tcl,build/$(1)/2_3_pdn.odb)
$(call flow_stage,$(1),3_2_repair,repair,flow/repair.tcl,build/$(1)/3_1_global_place.odb)
$(call flow_stage,$(1),3_3_detail_place,place,flow/detail_place.tcl,build/$(1)/3_2_repair.odb)
$(call flow_stage,$(1),4_1_cts,cts,flow/cts.tcl,build/$(1)/3_3_detail_place.odb flow/corners.tcl)
$(call flow_stage,$(1),5_1_global_route,global-route,flow/global_route.tcl,build/$(1)/4_1_cts.odb flow/corners.tcl)
$(call flow_stage,$(1),5_2_route,route,flow/detail_route.tcl,build/$(1)/5_1_global_route.odb flow/corners.tcl)
$(call flow_stage,$(1),5_3_eco,eco,flow/eco.tcl,build/$(1)/5_2_route.odb flow/corners.tcl flow/extract.tcl $(wildcard flow/$(1)/eco.tcl))
$(if $(wildcard flow/$(1)/eco_route.tcl),$(call flow_stage,$(1),5_4_eco_route,eco-route,flow/eco_route.tcl,build/$(1)/5_3_eco.odb flow/corners.tcl flow/extract.tcl flow/eco_session.tcl flow/eco_detail_route.tcl flow/$(1)/eco_route.tcl))
$(call flow_stage,$(1),6_final,final,flow/final.tcl,build/$(1)/$(if $(wildcard flow/$(1)/eco_route.tcl),5_4_eco_route,5_3_eco).odb flow/corners.tcl)
build/$(1)/6_final.spef build/$(1)/6_final.def build/$(1)/6_final.v: build/$(1)/6_final.odb ;
$(call flow_gds,$(1))

.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: build/$(1)/3_3_detail_place.odb
	FLOW_LEVEL=$(1) $(FLOW_OPENROAD) scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || (cat build/$(1)/check_floorplan.log; exit 1)
	@grep -E '^(PASS|FAIL)' build/$(1)/check_floorplan.log

.PHONY: flow-clean-$(1)
flow-clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_partition,$(level))))

# ============================================================================
# Partition views
# ============================================================================

FLOW_CORNERS := slow fast typical

# Timing model of one corner, each in a session of its own. The slow session
# also writes the abstract.
# $(1) level, $(2) corner, $(3) views of the hardened blocks
define flow_view
$(call flow_stamp,$(1),views/$(2),build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl flow/common.tcl flow/$(1)/settings.tcl constraints/$(1).sdc $(3))

build/$(1)/views/$(1)_$(2).lib: build/$(1)/views/$(2).inputs
	rm -f $$@
	FLOW_LEVEL=$(1) FLOW_CORNER=$(2) $(FLOW_OPENROAD) flow/views.tcl > build/$(1)/views/$(2).log 2>&1 \
	  || (tail -30 build/$(1)/views/$(2).log; exit 1)
endef

define flow_views
$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_view,$(1),$(corner),$(2))))

build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_slow.lib ;

.PHONY: $(1)-views
$(1)-views: build/$(1)/views/$(1).lef $(foreach corner,$(FLOW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))

# ============================================================================
# Top level
# ============================================================================

# The partitions are blocks with the views above. Every stage of the top
# hashes them, so a new view starts the top again from its floorplan: a view
# with new timing left the floorplan's database as it was, and a stamp on
# the floorplan alone then kept every later stage.
FLOW_VIEWS := $(foreach level,$(FLOW_PARTITIONS),build/$(level)/views/$(level).lef \
  $(foreach corner,$(FLOW_CORNERS),build/$(level)/views/$(level)_$(corner).lib))

$(eval $(call flow_synth,xeng))
$(eval $(call flow_stage,xeng,2_1_floorplan,floorplan,flow/xeng/floorplan.tcl,build/xeng/1_synth.v $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,2_2_scan,scan,flow/scan_swap.tcl,build/xeng/2_1_floorplan.odb $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,2_3_pdn,pdn,flow/xeng/pdn.tcl,build/xeng/2_2_scan.odb $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,3_1_global_place,global-place,flow/global_place.tcl,build/xeng/2_3_pdn.odb $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,3_2_repair,repair,flow/repair.tcl,build/xeng/3_1_global_place.odb $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,3_3_detail_place,place,flow/detail_place.tcl,build/xeng/3_2_repair.odb $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,4_1_cts,cts,flow/cts.tcl,build/xeng/3_3_detail_place.odb flow/corners.tcl $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,5_1_global_route,global-route,flow/global_route.tcl,build/xeng/4_1_cts.odb flow/corners.tcl $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,5_2_route,route,flow/detail_route.tcl,build/xeng/5_1_global_route.odb flow/corners.tcl $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,5_3_eco,eco,flow/eco.tcl,build/xeng/5_2_route.odb flow/corners.tcl flow/extract.tcl flow/xeng/eco.tcl $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,5_4_eco_route,eco-route,flow/eco_route.tcl,build/xeng/5_3_eco.odb flow/corners.tcl flow/extract.tcl flow/eco_session.tcl flow/eco_detail_route.tcl flow/xeng/eco_route.tcl $(FLOW_VIEWS)))
$(eval $(call flow_stage,xeng,6_final,final,flow/final.tcl,build/xeng/5_4_eco_route.odb flow/corners.tcl $(FLOW_VIEWS)))
build/xeng/6_final.spef build/xeng/6_final.def build/xeng/6_final.v: build/xeng/6_final.odb ;
$(eval $(call flow_gds,xeng,$(foreach level,$(FLOW_PARTITIONS),build/$(level)/6_final.gds build/$(level)/views/$(level).lef)))

# The slice's abstract and timing models for the chip, with both clocks,
# timed through the partitions' views
$(eval $(call flow_views,xeng,$(FLOW_VIEWS)))

# The top is checked on its global placement until it has later stages
.PHONY: xeng-check-floorplan
xeng-check-floorplan: build/xeng/3_1_global_place.odb
	CHECK_PLACED=$< FLOW_LEVEL=xeng $(FLOW_OPENROAD) scripts/check_floorplan.tcl > build/xeng/check_floorplan.log 2>&1 \
	  || (cat build/xeng/check_floorplan.log; exit 1)
	@grep -E '^(PASS|FAIL)' build/xeng/check_floorplan.log

.PHONY: flow-clean-xeng
flow-clean-xeng:
	rm -rf build/xeng/[23]_* build/xeng/reports

.PHONY: flow-always
flow-always:
