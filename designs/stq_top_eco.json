{
  "top": "stq_top",
  "files": [
    "rtl/common/stq_pkg.sv",
    "rtl/common/stq_clock_gate.sv",
    "rtl/common/stq_march.sv",
    "rtl/common/stq_reset_sync.sv",
    "rtl/common/stq_sram_128x64.sv",
    "rtl/common/stq_sram_64x64.sv",
    "rtl/common/stq_sync.sv",
    "rtl/bank/stq_bank.sv",
    "rtl/bank/stq_bank_barrier.sv",
    "rtl/bank/stq_bank_bist.sv",
    "rtl/bank/stq_bank_credit.sv",
    "rtl/bank/stq_bank_dispatch.sv",
    "rtl/bank/stq_bank_in.sv",
    "rtl/bank/stq_bank_match.sv",
    "rtl/bank/stq_bank_sram.sv",
    "build/stq_top_eco/src/rtl/top/stq_apb.sv",
    "build/stq_top_eco/src/rtl/top/stq_barrier.sv",
    "build/stq_top_eco/src/rtl/top/stq_dispatch.sv",
    "build/stq_top_eco/src/rtl/top/stq_fabric_data.sv",
    "build/stq_top_eco/src/rtl/top/stq_intake.sv",
    "build/stq_top_eco/src/rtl/top/stq_linebuf.sv",
    "build/stq_top_eco/src/rtl/top/stq_mbist.sv",
    "build/stq_top_eco/src/rtl/top/stq_ring.sv",
    "build/stq_top_eco/src/rtl/top/stq_snoop.sv",
    "build/stq_top_eco/src/rtl/top/stq_tap.sv",
    "build/stq_top_eco/src/rtl/top/stq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stq_tb",
    "files": [
      "build/stq_top_eco/src/tb/stq_ref_model.sv",
      "build/stq_top_eco/src/tb/stq_tb_apb.sv",
      "build/stq_top_eco/src/tb/stq_tb_tap.sv",
      "build/stq_top_eco/src/tb/stq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=barrier",
      "+test=same_line",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=snoop",
      "+test=full_bank",
      "+test=mbist",
      "+test=apb",
      "+test=ready"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/stq_top_eco/src/tb/stq_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "stq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stq_top/config.mk",
    "sdc": [
      "constraints/stq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
