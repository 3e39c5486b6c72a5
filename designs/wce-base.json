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
  "bench": {
    "top": "wce_tb",
    "files": [
      "tb/wce_ref_pkg.sv",
      "tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic/case.hex",
      "tests/cases/saturate/case.hex",
      "tests/cases/small_cin/case.hex",
      "tests/cases/two_pass/case.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +verilator+error+limit+1000",
      "+test=backpressure +seed=2 +verilator+error+limit+1000",
      "+test=latency +seed=3 +verilator+error+limit+1000",
      "+test=passes +seed=4 +verilator+error+limit+1000",
      "+test=regport +seed=5 +verilator+error+limit+1000",
      "+test=reset +seed=6 +verilator+error+limit+1000",
      "+test=minreset +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+1000",
      "+test=sweep +seed=8 +verilator+error+limit+1000",
      "+test=kernel5 +seed=9 +verilator+error+limit+1000",
      "+test=precision +seed=10 +verilator+error+limit+1000",
      "+test=vectors +cases=basic,small_cin,two_pass,saturate +seed=11 +verilator+error+limit+1000",
      "+test=backpressure +seed=12 +verilator+error+limit+1000"
    ]
  },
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
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}