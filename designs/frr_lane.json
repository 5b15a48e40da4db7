{
  "top": "frr_lane",
  "files": [
    "rtl/common/frr_clock_gate.sv",
    "rtl/common/frr_reset_sync.sv",
    "rtl/common/frr_sync2.sv",
    "rtl/lane/frr_byte_shifter.sv",
    "rtl/lane/frr_flow_hash.sv",
    "rtl/lane/frr_lane.sv",
    "rtl/lane/frr_lane_write_port.sv",
    "rtl/lane/frr_member_select.sv",
    "rtl/lane/frr_repair_packer.sv",
    "rtl/lane/frr_sram_256x128.sv",
    "rtl/lane/frr_sram_256x32.sv"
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
    "top": "imlay_frr_tb",
    "files": [
      "rtl/top/frr_apb_regs.sv",
      "rtl/top/frr_command_engine.sv",
      "rtl/top/frr_counter_adder.sv",
      "rtl/top/frr_lane_boundary.sv",
      "rtl/top/frr_liveness_monitor.sv",
      "rtl/top/frr_regfile_64x64.sv",
      "rtl/top/frr_repair_counters.sv",
      "rtl/top/imlay_frr.sv",
      "rtl/sim/fakeregfile_64x64.v",
      "tb/imlay_frr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=repair",
      "+test=counters",
      "+test=carry",
      "+test=apb_reset_write",
      "+test=apb_reset_read",
      "+test=core_reset_write",
      "+test=core_reset_read",
      "+test=core_reset_live",
      "+test=liveness",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frr.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frr_lane/settings.tcl",
    "sdc": [
      "constraints/frr_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
