{
  "top": "hob_slice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_core_mux.sv",
    "rtl/clk_test_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/ing_frame.sv",
    "rtl/ing_rotate.sv",
    "rtl/abuf_write.sv",
    "rtl/abuf.sv",
    "rtl/abuf_read.sv",
    "rtl/sys_phase.sv",
    "rtl/slot_map.sv",
    "rtl/just_unit.sv",
    "rtl/egr_oh.sv",
    "rtl/cfg_regs.sv",
    "rtl/hob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ln6_clk",
      "period_ns": 0.8143,
      "target_ns": 0.8143
    },
    {
      "port": "ln3_clk",
      "period_ns": 1.6287,
      "target_ns": 1.6287
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hob_slice_tb",
    "files": [
      "tb/hob_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.case"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=switch",
      "+test=resets",
      "+test=errors",
      "+test=mfoffset",
      "+test=map",
      "+test=delay",
      "+test=msi",
      "+test=search",
      "+test=fplate",
      "+test=pulses"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hob_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}