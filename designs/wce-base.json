{
  "top": "wce",
  "files": [
    "rtl/wce_sync.sv",
    "rtl/wce_reset_sync.sv",
    "rtl/wce_clock_gate.sv",
    "rtl/wce_sram_256x48.sv",
    "rtl/wce_sram_256x64.sv",
    "rtl/wce_regs.sv",
    "rtl/wce_cdc.sv",
    "rtl/wce_ctrl.sv",
    "rtl/wce_load.sv",
    "rtl/wce_wmem.sv",
    "rtl/wce_smem.sv",
    "rtl/wce_tile_in.sv",
    "rtl/wce_in_xform.sv",
    "rtl/wce_mac_lane.sv",
    "rtl/wce_mac_array.sv",
    "rtl/wce_drain.sv",
    "rtl/wce_rescale.sv",
    "rtl/wce_res_fifo.sv",
    "rtl/wce_out_xform.sv",
    "rtl/wce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/wce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}