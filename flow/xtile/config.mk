# ============================================================================
# config.mk : cross-multiply tile synthesis settings
# ============================================================================

export DESIGN_NAME = xtile
export PLATFORM    = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = \
  rtl/xeng_pkg.sv \
  rtl/xeng_clock_gate.sv \
  rtl/xeng_ram_1r1w_64x64.sv \
  rtl/xeng_ram_1rw_64x28.sv \
  rtl/xtile_oldest.sv \
  rtl/xtile_pick.sv \
  rtl/xtile_lane.sv \
  rtl/xtile_receive.sv \
  rtl/xtile_results.sv \
  rtl/xtile_slots.sv \
  rtl/xtile_table.sv \
  rtl/xtile.sv
export SDC_FILE = constraints/xtile.sdc

# Block buffer and table SRAMs
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0
