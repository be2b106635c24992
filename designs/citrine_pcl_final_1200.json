{
  "top": "citrine_pcl",
  "files": [
    "build/final/rtl/pcl_pkg.sv",
    "build/final/rtl/pcl_clock_gate.sv",
    "build/final/rtl/pcl_sram_node.sv",
    "build/final/rtl/pcl_sram_leaf.sv",
    "build/final/rtl/pcl_child_address.sv",
    "build/final/rtl/pcl_root_step.sv",
    "build/final/rtl/pcl_node_level.sv",
    "build/final/rtl/pcl_rule_compare.sv",
    "build/final/rtl/pcl_leaf_level.sv",
    "build/final/rtl/pcl_best_select.sv",
    "build/final/rtl/pcl_engine.sv",
    "build/final/rtl/pcl_reset_sync.sv",
    "build/final/rtl/pcl_ingress.sv",
    "build/final/rtl/pcl_config_decode.sv",
    "build/final/rtl/pcl_key_builder.sv",
    "build/final/rtl/pcl_broadcast.sv",
    "build/final/rtl/pcl_merge.sv",
    "build/final/rtl/pcl_egress.sv",
    "build/final/rtl/citrine_pcl.sv"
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
    "sync": false
  },
  "bench": {
    "top": "citrine_pcl_tb",
    "files": [
      "build/final/tb/pcl_bench_pkg.sv",
      "build/final/tb/citrine_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/tests/cases/random_stream.hex"
    ],
    "seconds": 40,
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
  "model": "build/final/model/citrine_pcl_model.py",
  "macros": [
    "pcl_engine",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/citrine_pcl_final_1200.tcl",
    "sdc": [
      "constraints/citrine_pcl_1200/func.sdc"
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
