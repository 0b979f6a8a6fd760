{
  "top": "sbvh_builder",
  "files": [
    "rtl/sbvh_pkg.sv",
    "rtl/axi_rd.sv",
    "rtl/axi_wr.sv",
    "rtl/bin_cell.sv",
    "rtl/bin_file.sv",
    "rtl/clip_lane.sv",
    "rtl/clip_segment.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_if.sv",
    "rtl/fetch.sv",
    "rtl/fifo.sv",
    "rtl/fp_to_grid.sv",
    "rtl/grid_calc.sv",
    "rtl/grid_offset.sv",
    "rtl/grid_scale.sv",
    "rtl/grid_to_fp.sv",
    "rtl/node_ctrl.sv",
    "rtl/partition.sv",
    "rtl/plane_dispatch.sv",
    "rtl/ref_bank.sv",
    "rtl/ref_buffer.sv",
    "rtl/res_if.sv",
    "rtl/sah_area.sv",
    "rtl/sah_cost.sv",
    "rtl/sah_eval.sv",
    "rtl/sah_log.sv",
    "rtl/sah_log_add.sv",
    "rtl/sah_sweep.sv",
    "rtl/sbvh_builder.sv",
    "rtl/send_buffer.sv",
    "rtl/setup.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/staging_bank.sv",
    "rtl/staging_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/unsplit_test.sv",
    "rtl/vertex_bank.sv",
    "rtl/vertex_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbvh_builder_tb",
    "files": [
      "tb/sbvh_tb_pkg.sv",
      "tb/ready_source.sv",
      "tb/axi_slave_model.sv",
      "tb/axi_protocol_checker.sv",
      "tb/cmd_driver.sv",
      "tb/result_scoreboard.sv",
      "tb/sbvh_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=large",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +ready_after_valid=1",
      "+test=stall",
      "+test=reset",
      "+test=errors",
      "+test=edges",
      "+test=edges +case=sweep",
      "+test=edges +case=counts",
      "+test=edges +case=budget,store"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbvh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
