{
  "top": "mataura_imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_cand.sv",
    "rtl/imd_cost.sv",
    "rtl/imd_dec_queue.sv",
    "rtl/imd_decide.sv",
    "rtl/imd_fetch.sv",
    "rtl/imd_filter8.sv",
    "rtl/imd_icg.sv",
    "rtl/imd_interp.sv",
    "rtl/imd_ram_bank.sv",
    "rtl/imd_ram_src.sv",
    "rtl/imd_ram_vec.sv",
    "rtl/imd_regs.sv",
    "rtl/imd_reset_sync.sv",
    "rtl/imd_satd_lane.sv",
    "rtl/imd_scale.sv",
    "rtl/imd_seq.sv",
    "rtl/imd_src.sv",
    "rtl/imd_sync.sv",
    "rtl/imd_vec.sv",
    "rtl/mataura_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mataura_imd_tb",
    "files": [
      "tb/imd_tb_pkg.sv",
      "tb/imd_tb_ahb.sv",
      "tb/imd_tb_stream.sv",
      "tb/imd_tb_monitor.sv",
      "tb/mataura_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=release",
      "+test=pictures",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=regs",
      "+test=edges",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/imd_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "models/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}