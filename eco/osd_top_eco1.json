{
  "top": "osd_top",
  "files": [
    "build/osd_top_eco1/src/rtl/osd_sync.sv",
    "build/osd_top_eco1/src/rtl/osd_clock_gate.sv",
    "build/osd_top_eco1/src/rtl/osd_ram_rf64x64.sv",
    "build/osd_top_eco1/src/rtl/osd_ram_2048x39.sv",
    "build/osd_top_eco1/src/rtl/osd_ram_256x32.sv",
    "build/osd_top_eco1/src/rtl/osd_ram_64x21.sv",
    "build/osd_top_eco1/src/rtl/osd_bist_march.sv",
    "build/osd_top_eco1/src/rtl/osd_bist_ctrl.sv",
    "build/osd_top_eco1/src/rtl/osd_bist_seq.sv",
    "build/osd_top_eco1/src/rtl/osd_window.sv",
    "build/osd_top_eco1/src/rtl/osd_bank.sv",
    "build/osd_top_eco1/src/rtl/osd_collar.sv",
    "build/osd_top_eco1/src/rtl/osd_slice_ctrl.sv",
    "build/osd_top_eco1/src/rtl/osd_slice.sv",
    "build/osd_top_eco1/src/rtl/osd_regs.sv",
    "build/osd_top_eco1/src/rtl/osd_ingress.sv",
    "build/osd_top_eco1/src/rtl/osd_sort.sv",
    "build/osd_top_eco1/src/rtl/osd_hub.sv",
    "build/osd_top_eco1/src/rtl/osd_score.sv",
    "build/osd_top_eco1/src/rtl/osd_egress.sv",
    "build/osd_top_eco1/src/rtl/osd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "osd_tb",
    "files": [
      "build/osd_top_eco1/src/tb/osd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=complement",
      "+test=workload +seed=1",
      "+test=review +seed=2",
      "+test=stream +seed=3",
      "+test=regs +seed=4",
      "+test=reset +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +fault=1234",
      "+test=bist_fault +fault=1400",
      "+test=bist_fault +fault=755",
      "+test=bist_fault +fault=2299 +mask_fault=2937",
      "+test=max_cycles +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/osd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "osd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osd_top/config.mk",
    "sdc": [
      "flow/osd_top/osd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
