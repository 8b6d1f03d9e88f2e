{
  "top": "twe_top",
  "files": [
    "rtl/twe_pkg.sv",
    "rtl/twe_slice_pkg.sv",
    "rtl/twe_clock_gate.sv",
    "rtl/twe_key_ram.sv",
    "rtl/twe_body_ram.sv",
    "rtl/twe_stack_ram.sv",
    "rtl/twe_fifo.sv",
    "rtl/twe_round_robin.sv",
    "rtl/twe_child_hash.sv",
    "rtl/twe_key_level.sv",
    "rtl/twe_context.sv",
    "rtl/twe_scheduler.sv",
    "rtl/twe_cache_bank.sv",
    "rtl/twe_hit_queue.sv",
    "rtl/twe_open_test.sv",
    "rtl/twe_park_match.sv",
    "rtl/twe_interaction_queue.sv",
    "rtl/twe_slice.sv",
    "rtl/twe_sync.sv",
    "rtl/twe_reset_sync.sv",
    "rtl/twe_skid_buffer.sv",
    "rtl/twe_gated_fifo.sv",
    "rtl/twe_station.sv",
    "rtl/twe_pulse_station.sv",
    "rtl/twe_dispatch.sv",
    "rtl/twe_coalescer.sv",
    "rtl/twe_broadcast.sv",
    "rtl/twe_merge_station.sv",
    "rtl/twe_lane_output.sv",
    "rtl/twe_register_port.sv",
    "rtl/twe_event_counter.sv",
    "rtl/twe_register_file.sv",
    "rtl/twe_reset_distribution.sv",
    "rtl/twe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twe_tb",
    "files": [
      "tb/twe_tree_memory.sv",
      "tb/twe_lane_sink.sv",
      "tb/twe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=theta",
      "+test=cold",
      "+test=backpressure",
      "+test=contention",
      "+test=resets",
      "+test=flush",
      "+test=absent",
      "+test=counter_carry",
      "+test=issue_turns",
      "+test=early_response"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/twe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "twe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/twe_top_func.sdc"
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
