{
  "top": "xtile",
  "files": [
    "rtl/xeng_pkg.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_ram_1r1w_64x64.sv",
    "rtl/xeng_ram_1rw_64x28.sv",
    "rtl/xtile_oldest.sv",
    "rtl/xtile_pick.sv",
    "rtl/xtile_lane.sv",
    "rtl/xtile_receive.sv",
    "rtl/xtile_results.sv",
    "rtl/xtile_slots.sv",
    "rtl/xtile_table.sv",
    "rtl/xtile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xeng_tb",
    "files": [
      "rtl/xeng_sync.sv",
      "rtl/xeng_reset_sync.sv",
      "rtl/xeng_ram_1rw_256x64.sv",
      "rtl/xeng_ram_1r1w_128x64.sv",
      "rtl/xacc_arbiter.sv",
      "rtl/xacc_queue.sv",
      "rtl/xacc_crossbar.sv",
      "rtl/xacc_record.sv",
      "rtl/xacc_bank.sv",
      "rtl/xacc.sv",
      "rtl/xeng_counter.sv",
      "rtl/xeng_broadcast.sv",
      "rtl/xeng_receive_queue.sv",
      "rtl/xeng_output_queue.sv",
      "rtl/xeng_registers.sv",
      "rtl/xeng_register_port.sv",
      "rtl/xeng.sv",
      "tb/xeng_tb_pkg.sv",
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rollover",
      "+test=backpressure +seed=2",
      "+test=bank_conflict",
      "+test=flush +seed=3",
      "+test=core_reset",
      "+test=port_reset",
      "+test=registers",
      "+test=cadence",
      "+test=pause +seed=4",
      "+test=sof_error",
      "+test=changes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtile/config.mk",
    "sdc": [
      "constraints/xtile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
