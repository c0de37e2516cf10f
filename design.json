{
  "top": "tps",
  "files": [
    "rtl/tps_clock_gate.v",
    "rtl/tps_sync.v",
    "rtl/tps_reset_sync.v",
    "rtl/tps_sram.v",
    "rtl/tps_ingress.v",
    "rtl/tps_coef_store.v",
    "rtl/tps_iterator.v",
    "rtl/tps_plane_lane.v",
    "rtl/tps_req_issue.v",
    "rtl/tps_tag_table.v",
    "rtl/tps_writeback.v",
    "rtl/tps_task_table.v",
    "rtl/tps_bank_array.v",
    "rtl/tps_shader_read.v",
    "rtl/tps_mbist.v",
    "rtl/tps_tap.v",
    "rtl/tps.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tps_tb",
    "files": [
      "tb/tps_tb_fp.sv",
      "tb/tps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +profile=slow",
      "+test=contention",
      "+test=full",
      "+test=reset",
      "+test=tap",
      "+test=bist",
      "+test=bist_fail +sram_fail=u_",
      "+test=order",
      "+test=smallprims"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
