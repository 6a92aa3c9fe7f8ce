{
  "top": "ovar_dlr",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/app_port.sv",
    "rtl/conn_filter.sv",
    "rtl/dlr_beacon.sv",
    "rtl/dlr_engine.sv",
    "rtl/egress_queue.sv",
    "rtl/filter_cam.sv",
    "rtl/fwd_engine.sv",
    "rtl/host_port.sv",
    "rtl/input_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/port_egress.sv",
    "rtl/port_ingress.sv",
    "rtl/producer.sv",
    "rtl/producer_frame.sv",
    "rtl/queue_lane.sv",
    "rtl/reg_node.sv",
    "rtl/reg_node_core.sv",
    "rtl/reg_node_ring.sv",
    "rtl/ring_port.sv",
    "rtl/ingress_fanout.sv",
    "rtl/stream_skid.sv",
    "rtl/ovar_dlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ovar_dlr_tb",
    "files": [
      "tb/ovar_dlr_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/app_agent.sv",
      "tb/reg_ring_agent.sv",
      "tb/ref_model.sv",
      "tb/ovar_dlr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=filter",
      "+test=dlr",
      "+test=resets",
      "+test=mailbox",
      "+test=stall",
      "+test=producer",
      "+test=app",
      "+test=banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
