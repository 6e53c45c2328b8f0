{
  "top": "kru_top",
  "files": [
    "build/eco/src/rtl/kru_clock_gate.v",
    "build/eco/src/rtl/kru_sram_128x64.v",
    "build/eco/src/rtl/kru_mul24.v",
    "build/eco/src/rtl/kru_lzc.v",
    "build/eco/src/rtl/kru_product_align.v",
    "build/eco/src/rtl/kru_fma.v",
    "build/eco/src/rtl/kru_lane_math.v",
    "build/eco/src/rtl/kru_lane.v",
    "build/eco/src/rtl/kru_bank.v",
    "build/eco/src/rtl/kru_superacc.v",
    "build/eco/src/rtl/kru_slice_ctrl.v",
    "build/eco/src/rtl/kru_slice.v",
    "build/eco/src/rtl/kru_reset_sync.v",
    "build/eco/src/rtl/kru_clock_divider.v",
    "build/eco/src/rtl/kru_status.v",
    "build/eco/src/rtl/kru_metal_bit.v",
    "build/eco/src/rtl/kru_axil_regs.v",
    "build/eco/src/rtl/kru_cmd.v",
    "build/eco/src/rtl/kru_load_band.v",
    "build/eco/src/rtl/kru_store_band.v",
    "build/eco/src/rtl/kru_merge_pair.v",
    "build/eco/src/rtl/kru_merge.v",
    "build/eco/src/rtl/kru_finisher.v",
    "build/eco/src/rtl/kru_ret_queue.v",
    "build/eco/src/rtl/kru_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kru_top_tb",
    "files": [
      "build/eco/src/tb/kru_tb_pkg.sv",
      "build/eco/src/tb/kru_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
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
  "model": "build/eco/src/model/kru_model.py",
  "macros": [
    "fakeram7_128x64",
    "kru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kru_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
