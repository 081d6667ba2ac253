# ============================================================================
# config.mk : slice top-level synthesis settings
# ============================================================================

export DESIGN_NAME = xeng
export PLATFORM    = asap7

# The tiles and the accumulator are hardened blocks, black boxes here. Their
# RTL is read only for their ports.
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = flow/xeng/canonicalize.tcl
export VERILOG_FILES = \
  rtl/xeng_pkg.sv \
  rtl/xeng_clock_gate.sv \
  rtl/xeng_sync.sv \
  rtl/xeng_reset_sync.sv \
  rtl/xeng_ram_1r1w_128x64.sv \
  rtl/xeng_ram_1r1w_64x64.sv \
  rtl/xeng_ram_1rw_64x28.sv \
  rtl/xeng_ram_1rw_256x64.sv \
  rtl/xtile_oldest.sv \
  rtl/xtile_pick.sv \
  rtl/xtile_lane.sv \
  rtl/xtile_receive.sv \
  rtl/xtile_results.sv \
  rtl/xtile_slots.sv \
  rtl/xtile_table.sv \
  rtl/xtile.sv \
  rtl/xacc_arbiter.sv \
  rtl/xacc_queue.sv \
  rtl/xacc_crossbar.sv \
  rtl/xacc_record.sv \
  rtl/xacc_bank.sv \
  rtl/xacc.sv \
  rtl/xeng_counter.sv \
  rtl/xeng_broadcast.sv \
  rtl/xeng_receive_queue.sv \
  rtl/xeng_output_queue.sv \
  rtl/xeng_registers.sv \
  rtl/xeng_register_port.sv \
  rtl/xeng.sv
export SDC_FILE = constraints/xeng.sdc

# Output queue register files, and the partitions' SRAMs so that their
# wrappers parse
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0
