{
  "top": "galingale_det",
  "files": [
    "rtl/det_sync.v",
    "rtl/det_reset_sync.v",
    "rtl/det_clock_gate.v",
    "rtl/det_sram_256x64.v",
    "rtl/det_sram_128x64.v",
    "rtl/det_sram_64x256.v",
    "rtl/det_bmu.v",
    "rtl/det_acs.v",
    "rtl/det_llr.v",
    "rtl/det_lane.v",
    "rtl/det_sample_bank.v",
    "rtl/det_extr_bank.v",
    "rtl/det_transpose.v",
    "rtl/det_window_store.v",
    "rtl/det_packer.v",
    "rtl/det_drain.v",
    "rtl/det_sequencer.v",
    "rtl/det_regs.v",
    "rtl/galingale_det.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galingale_tb",
    "files": [
      "tb/galingale_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iters",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extreme",
      "+test=core_reset_segment",
      "+test=core_reset_drain",
      "+test=reg_reset",
      "+test=reg_access",
      "+test=staging",
      "+test=first_restart",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/galingale_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/galingale_det.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
