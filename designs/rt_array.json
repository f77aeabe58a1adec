{
  "top": "rt_array",
  "files": [
    "rtl/rt_pkg.sv",
    "rtl/rt_array.sv",
    "rtl/rt_array_axi_event.sv",
    "rtl/rt_array_counters.sv",
    "rtl/rt_axi_regs.sv",
    "rtl/rt_box_align.sv",
    "rtl/rt_box_base.sv",
    "rtl/rt_box_child.sv",
    "rtl/rt_box_difference.sv",
    "rtl/rt_box_grid.sv",
    "rtl/rt_box_interval.sv",
    "rtl/rt_box_multiply.sv",
    "rtl/rt_box_normalize.sv",
    "rtl/rt_box_origin.sv",
    "rtl/rt_box_plane.sv",
    "rtl/rt_box_range.sv",
    "rtl/rt_box_step.sv",
    "rtl/rt_box_tester.sv",
    "rtl/rt_cg.sv",
    "rtl/rt_fetch.sv",
    "rtl/rt_hit_route.sv",
    "rtl/rt_iso_clamp.sv",
    "rtl/rt_leaf_arb.sv",
    "rtl/rt_leaf_buffer.sv",
    "rtl/rt_leaf_issue.sv",
    "rtl/rt_merge_chain.sv",
    "rtl/rt_node_req_arb.sv",
    "rtl/rt_node_rsp_buf.sv",
    "rtl/rt_node_rsp_dist.sv",
    "rtl/rt_node_stack.sv",
    "rtl/rt_phase_sched.sv",
    "rtl/rt_power_ctrl.sv",
    "rtl/rt_ray_dispatch.sv",
    "rtl/rt_reset_ctrl.sv",
    "rtl/rt_result.sv",
    "rtl/rt_result_arb.sv",
    "rtl/rt_row_merge.sv",
    "rtl/rt_slot_state.sv",
    "rtl/rt_spine_queue.sv",
    "rtl/rt_sync2.sv",
    "rtl/rt_tag_table.sv",
    "rtl/rt_tile.sv",
    "rtl/rt_tile_arbiter.sv",
    "rtl/rt_tile_child_ring.sv",
    "rtl/rt_tile_credit.sv",
    "rtl/rt_tile_io.sv",
    "rtl/rt_tile_node_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rt_array_tb",
    "files": [
      "tb/rt_tb_pkg.sv",
      "tb/rt_array_tb.sv",
      "tb/rt_axi_master.sv",
      "tb/rt_cache_model.sv",
      "tb/rt_port_checker.sv",
      "tb/rt_ray_source.sv",
      "tb/rt_regulator_model.sv",
      "tb/rt_result_sink.sv",
      "tb/rt_triangle_model.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers +box_vectors=tb/rt_box_corner_vectors.hex +box_count=234 +box_repeat=8",
      "+test=reset",
      "+test=axi_reset",
      "+test=credits",
      "+test=power",
      "+test=power_faults",
      "+test=deep",
      "+test=leafheavy",
      "+test=backpressure",
      "+test=tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "rt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rt_array_func.sdc",
      "constraints/rt_array.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
