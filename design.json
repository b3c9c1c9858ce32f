{
  "top": "otx",
  "files": [
    "rtl/otx_sync.sv",
    "rtl/otx_clock_gate.sv",
    "rtl/otx_sram_256x128.sv",
    "rtl/otx_sram_256x64.sv",
    "rtl/otx_sram_256x32.sv",
    "rtl/otx_adder.sv",
    "rtl/otx_clocks.sv",
    "rtl/otx_apb.sv",
    "rtl/otx_request.sv",
    "rtl/otx_reserve.sv",
    "rtl/otx_carry_tree.sv",
    "rtl/otx_notional.sv",
    "rtl/otx_checks.sv",
    "rtl/otx_lookup.sv",
    "rtl/otx_session.sv",
    "rtl/otx_fill.sv",
    "rtl/otx_carry_save.sv",
    "rtl/otx_ones_adder.sv",
    "rtl/otx_crc.sv",
    "rtl/otx_decimal.sv",
    "rtl/otx_queue.sv",
    "rtl/otx_encoder.sv",
    "rtl/otx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otx_tb",
    "files": [
      "tb/otx_tb_pkg.sv",
      "tb/otx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=copies",
      "+test=forwarding",
      "+test=fix",
      "+test=checks",
      "+test=fills",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=idle_reset",
      "+test=tokens", "+test=slot_steal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/otx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
