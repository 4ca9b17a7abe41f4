{
  "top": "cwmb",
  "files": [
    "rtl/cwmb_pkg.sv",
    "rtl/bit_loader.sv",
    "rtl/bit_packer.sv",
    "rtl/cell_output.sv",
    "rtl/cell_path.sv",
    "rtl/clock_gate.sv",
    "rtl/coded_store.sv",
    "rtl/cwmb.sv",
    "rtl/dispatcher.sv",
    "rtl/domain_flush.sv",
    "rtl/encoder_path.sv",
    "rtl/fb_pair.sv",
    "rtl/fifo_flops.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_grants.sv",
    "rtl/framer.sv",
    "rtl/front_end.sv",
    "rtl/ingress_fifo.sv",
    "rtl/interleaver.sv",
    "rtl/ldpc_base_rom.sv",
    "rtl/ldpc_encoder.sv",
    "rtl/mac_rx.sv",
    "rtl/mac_tx.sv",
    "rtl/map_arbiter.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_collar_2p.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/minislot_capacity.sv",
    "rtl/minislot_cells.sv",
    "rtl/reset_sync.sv",
    "rtl/return_fifo.sv",
    "rtl/sram_acc.sv",
    "rtl/sram_fb.sv",
    "rtl/sram_ing.sv",
    "rtl/sram_map.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_port.sv",
    "rtl/tap_ctrl.sv",
    "rtl/test_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_mac",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwmb_tb",
    "files": [
      "tb/cwmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=short_grants",
      "+test=exclusion",
      "+test=band",
      "+test=tables",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=mbist",
      "+test=tap",
      "+test=malformed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cwmb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/run.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
