{
  "top": "nevara_wrp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/dft_clock_mux.sv",
    "rtl/pix_clk_mux.sv",
    "rtl/cam_ingest.sv",
    "rtl/pose_rx.sv",
    "rtl/ring_sram.sv",
    "rtl/ring_slice.sv",
    "rtl/ring_ctrl.sv",
    "rtl/span_bounds.sv",
    "rtl/span_sched.sv",
    "rtl/span_setup.sv",
    "rtl/coord_gen.sv",
    "rtl/lane_ctrl.sv",
    "rtl/read_xbar.sv",
    "rtl/bilinear_lane.sv",
    "rtl/disp_fifo.sv",
    "rtl/disp_out.sv",
    "rtl/nevara_wrp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_cam",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_pix_a",
      "period_ns": 4.166667,
      "target_ns": 4.166667
    },
    {
      "port": "clk_pix_b",
      "period_ns": 5.555556,
      "target_ns": 5.555556
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cam_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nevara_wrp_tb",
    "files": [
      "sim/asap7_cells.sv",
      "sim/fakeram7_256x256.sv",
      "tb/nevara_wrp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=roll",
      "+test=edges_pose",
      "+test=ring_full",
      "+test=camera_errors",
      "+test=core_reset",
      "+test=pix_reset",
      "+test=rate_switch",
      "+test=late",
      "+test=packets",
      "+test=backpressure",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nevara_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
