{
  "top": "mod_slice",
  "files": [
    "rtl/deflect_arbiter.sv",
    "rtl/descriptor_builder.sv",
    "rtl/descriptor_lists.sv",
    "rtl/descriptor_path.sv",
    "rtl/free_list.sv",
    "rtl/latency_checker.sv",
    "rtl/mod_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sampler_array.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/slice_registers.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/verdict_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mod_engine_tb",
    "files": [
      "rtl/copy_counters.sv",
      "rtl/credit_return.sv",
      "rtl/drain_arbiter.sv",
      "rtl/egress_output.sv",
      "rtl/header_builder.sv",
      "rtl/mod_engine.sv",
      "rtl/mq_link_stage.sv",
      "rtl/ring_entry.sv",
      "rtl/session_table.sv",
      "rtl/sram_1p_64x256.sv",
      "rtl/top_registers.sv",
      "tb/mod_model_pkg.sv",
      "tb/mod_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arbiter",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=counters",
      "+test=templates",
      "+test=limits",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/mod_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mod_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
