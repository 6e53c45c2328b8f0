{
  "top": "kru_slice",
  "files": [
    "rtl/kru_clock_gate.v",
    "rtl/kru_sram_128x64.v",
    "rtl/kru_mul24.v",
    "rtl/kru_lzc.v",
    "rtl/kru_product_align.v",
    "rtl/kru_fma.v",
    "rtl/kru_lane_math.v",
    "rtl/kru_lane.v",
    "rtl/kru_bank.v",
    "rtl/kru_superacc.v",
    "rtl/kru_slice_ctrl.v",
    "rtl/kru_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kru_top_tb",
    "files": [
      "rtl/kru_reset_sync.v",
      "rtl/kru_clock_divider.v",
      "rtl/kru_status.v",
      "rtl/kru_metal_bit.v",
      "rtl/kru_axil_regs.v",
      "rtl/kru_cmd.v",
      "rtl/kru_load_band.v",
      "rtl/kru_store_band.v",
      "rtl/kru_merge_pair.v",
      "rtl/kru_merge.v",
      "rtl/kru_finisher.v",
      "rtl/kru_ret_queue.v",
      "rtl/kru_top.v",
      "tb/kru_tb_pkg.sv",
      "tb/kru_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/identification.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=partial_load",
      "+test=hazards",
      "+test=specials",
      "+test=illegal",
      "+test=short_dots",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=axil"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kru_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kru_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
