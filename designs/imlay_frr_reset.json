{
  "top": "imlay_frr",
  "files": [
    "build/reset/src/rtl/common/frr_clock_gate.sv",
    "build/reset/src/rtl/common/frr_ram_clock_gate.sv",
    "build/reset/src/rtl/common/frr_reset_sync.sv",
    "build/reset/src/rtl/common/frr_sync2.sv",
    "build/reset/src/rtl/lane/frr_byte_shifter.sv",
    "build/reset/src/rtl/lane/frr_flow_hash.sv",
    "build/reset/src/rtl/lane/frr_lane.sv",
    "build/reset/src/rtl/lane/frr_lane_write_port.sv",
    "build/reset/src/rtl/lane/frr_member_select.sv",
    "build/reset/src/rtl/lane/frr_repair_packer.sv",
    "build/reset/src/rtl/lane/frr_sram_256x128.sv",
    "build/reset/src/rtl/lane/frr_sram_256x32.sv",
    "build/reset/src/rtl/top/frr_apb_regs.sv",
    "build/reset/src/rtl/top/frr_command_engine.sv",
    "build/reset/src/rtl/top/frr_counter_adder.sv",
    "build/reset/src/rtl/top/frr_lane_boundary.sv",
    "build/reset/src/rtl/top/frr_liveness_monitor.sv",
    "build/reset/src/rtl/top/frr_regfile_64x64.sv",
    "build/reset/src/rtl/top/frr_repair_counters.sv",
    "build/reset/src/rtl/top/imlay_frr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imlay_frr_tb",
    "files": [
      "build/reset/src/tb/imlay_frr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repair,drain_broadcast",
      "+test=counters,drain_counters",
      "+test=carry,drain_liveness",
      "+test=long_counts",
      "+test=apb_reset_write,drain_apb_reset",
      "+test=apb_reset_read",
      "+test=core_reset_write,drain_core_reset,drain_short_core_reset",
      "+test=core_reset_read,drain_core_reset_command",
      "+test=core_reset_live",
      "+test=liveness",
      "+test=registers,drain_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frr.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "frr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imlay_frr/settings.tcl",
    "sdc": [
      "constraints/imlay_frr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mheaders_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
