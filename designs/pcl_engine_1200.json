{
  "top": "pcl_engine",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sram_node.sv",
    "rtl/pcl_sram_leaf.sv",
    "rtl/pcl_child_address.sv",
    "rtl/pcl_root_step.sv",
    "rtl/pcl_node_level.sv",
    "rtl/pcl_rule_compare.sv",
    "rtl/pcl_leaf_level.sv",
    "rtl/pcl_best_select.sv",
    "rtl/pcl_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "citrine_pcl_tb",
    "files": [
      "rtl/pcl_reset_sync.sv",
      "rtl/pcl_ingress.sv",
      "rtl/pcl_config_decode.sv",
      "rtl/pcl_key_builder.sv",
      "rtl/pcl_broadcast.sv",
      "rtl/pcl_merge.sv",
      "rtl/pcl_egress.sv",
      "rtl/citrine_pcl.sv",
      "tb/pcl_bench_pkg.sv",
      "tb/citrine_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random_stream.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=random +seed=1",
      "+test=vectors",
      "+test=overwrite",
      "+test=atomic",
      "+test=back_to_back",
      "+test=reserved",
      "+test=ties",
      "+test=compare",
      "+test=reset",
      "+test=targets",
      "+test=pairing",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/citrine_pcl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_engine_1200.tcl",
    "sdc": [
      "constraints/pcl_engine_1200/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
