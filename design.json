{
  "top": "mezz_enc",
  "files": [
    "rtl/enc_sync.sv",
    "rtl/enc_reset_sync.sv",
    "rtl/enc_clock_gate.sv",
    "rtl/enc_sram_coef.sv",
    "rtl/enc_sram_cost.sv",
    "rtl/enc_quant.sv",
    "rtl/enc_pix_in.sv",
    "rtl/enc_dct_row.sv",
    "rtl/enc_dct_transpose.sv",
    "rtl/enc_dct_col.sv",
    "rtl/enc_cost_lane.sv",
    "rtl/enc_coef_bank.sv",
    "rtl/enc_lambda_search.sv",
    "rtl/enc_pass2.sv",
    "rtl/enc_packer.sv",
    "rtl/enc_reg_sets.sv",
    "rtl/enc_ahb_regs.sv",
    "rtl/mezz_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mezz_enc_tb",
    "files": [
      "tb/mezz_enc_tb_pkg.sv",
      "tb/fakeram7_256x256.sv",
      "tb/fakeram7_64x256.sv",
      "tb/mezz_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=budget_min",
      "+test=budget_max",
      "+test=truncate",
      "+test=gaps +seed=2",
      "+test=odd_frames",
      "+test=commit_b2b",
      "+test=regs +seed=3",
      "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_fabric +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mezz_enc.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/mezz_enc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
