{
  "top": "nsu",
  "files": [
    "rtl/nsu_pkg.sv",
    "rtl/nsu.sv",
    "rtl/nsu_ahb_regs.sv",
    "rtl/nsu_candidate_buffer.sv",
    "rtl/nsu_cdc_handshake.sv",
    "rtl/nsu_clock_gate.sv",
    "rtl/nsu_clock_mux.sv",
    "rtl/nsu_core_link.sv",
    "rtl/nsu_core_list.sv",
    "rtl/nsu_dirty_set.sv",
    "rtl/nsu_distance_lane.sv",
    "rtl/nsu_hazard_table.sv",
    "rtl/nsu_link_arbiter.sv",
    "rtl/nsu_link_select.sv",
    "rtl/nsu_list_manager.sv",
    "rtl/nsu_list_port.sv",
    "rtl/nsu_mbist.sv",
    "rtl/nsu_pair_scheduler.sv",
    "rtl/nsu_patch_fifo.sv",
    "rtl/nsu_patcher.sv",
    "rtl/nsu_reset_sync.sv",
    "rtl/nsu_router_rx.sv",
    "rtl/nsu_router_tx.sv",
    "rtl/nsu_skid_buffer.sv",
    "rtl/nsu_sram_128x64.sv",
    "rtl/nsu_sram_256x128.sv",
    "rtl/nsu_sram_256x32.sv",
    "rtl/nsu_sram_256x64.sv",
    "rtl/nsu_sync.sv",
    "rtl/nsu_test_clocks.sv",
    "rtl/nsu_update_frontend.sv",
    "rtl/nsu_walk_control.sv",
    "rtl/nsu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsu_tb",
    "files": [
      "tb/nsu_model.sv",
      "tb/nsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=incell",
      "+test=moves",
      "+test=hazards",
      "+test=lists",
      "+test=router",
      "+test=resets",
      "+test=crossing",
      "+test=ahb",
      "+test=mbist",
      "+test=h6 +h6=reference-held,reference-prompt,incell-offsets,departed-dirty,list-rate,overflow-settle,overflow-room,position-stream,seed-release",
      "+test=h6 +h6=bank-stream,move-stream,overlap,depart-candidate,depart-center,move-stream-dense,move-stream-bank"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nsu_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_move_update_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}