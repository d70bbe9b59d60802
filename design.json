{
  "top": "mcfi",
  "files": [
    "rtl/mcfi_sync2.sv",
    "rtl/mcfi_reset_sync.sv",
    "rtl/mcfi_pulse_sync.sv",
    "rtl/mcfi_handshake_sync.sv",
    "rtl/mcfi_clock_gate.sv",
    "rtl/mcfi_async_fifo.sv",
    "rtl/mcfi_sram_2p_512x32.sv",
    "rtl/mcfi_sram_1p_512x64.sv",
    "rtl/mcfi_clock_test_mux.sv",
    "rtl/mcfi_clock_mux.sv",
    "rtl/mcfi_clocks.sv",
    "rtl/mcfi_scan_out.sv",
    "rtl/mcfi_aligner.sv",
    "rtl/mcfi_axi_master.sv",
    "rtl/mcfi_blender.sv",
    "rtl/mcfi_cadence.sv",
    "rtl/mcfi_datapath.sv",
    "rtl/mcfi_fetch.sv",
    "rtl/mcfi_fetch_fill.sv",
    "rtl/mcfi_fetch_issue.sv",
    "rtl/mcfi_fetch_request.sv",
    "rtl/mcfi_fetch_tags.sv",
    "rtl/mcfi_fetch_vector.sv",
    "rtl/mcfi_interp_chroma.sv",
    "rtl/mcfi_interp_luma.sv",
    "rtl/mcfi_lane.sv",
    "rtl/mcfi_parser.sv",
    "rtl/mcfi_regfile.sv",
    "rtl/mcfi_scheduler.sv",
    "rtl/mcfi_stream_in.sv",
    "rtl/mcfi_strip_buffer.sv",
    "rtl/mcfi_strip_reader.sv",
    "rtl/mcfi_strip_writer.sv",
    "rtl/mcfi_video_out.sv",
    "rtl/mcfi_window_cache.sv",
    "rtl/mcfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "proc_clk_120",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "proc_clk_100",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pix_clk_120",
      "period_ns": 14.064,
      "target_ns": 14.064
    },
    {
      "port": "pix_clk_100",
      "period_ns": 16.877,
      "target_ns": 16.877
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "proc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcfi_tb",
    "files": [
      "tb/mcfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=whole_100 +seed=2",
      "+test=basic_100,basic_120,region_switch,malformed +seed=4,3,5,6",
      "+test=underflow,tall,pins,late_frame,late_scattered +seed=9,10,11,12,13",
      "+test=resets,reset_sweep +seed=7,8",
      "+test=reset_edges,packet_resume,scan_capture,release_event,release_event_100 +seed=11,12,22,23,24",
      "+test=scattered,narrow_scattered,mixed_pan +seed=11,18,19",
      "+test=error_codes,okay_only,error_stale,error_hold,error_clear +seed=13,14,15,16,17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mcfi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mcfi_func_120.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}