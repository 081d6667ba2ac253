# ============================================================================
# config.mk : accumulator partition synthesis settings
# ============================================================================

export DESIGN_NAME = xacc
export PLATFORM    = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = \
  rtl/xeng_pkg.sv \
  rtl/xeng_clock_gate.sv \
  rtl/xeng_ram_1rw_256x64.sv \
  rtl/xacc_arbiter.sv \
  rtl/xacc_queue.sv \
  rtl/xacc_crossbar.sv \
  rtl/xacc_record.sv \
  rtl/xacc_bank.sv \
  rtl/xacc.sv
export SDC_FILE = constraints/xacc.sdc

# Bank SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0
