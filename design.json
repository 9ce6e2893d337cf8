{
  "top": "malchin_kct",
  "files": [
    "rtl/malchin_kct_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/obs_in.sv",
    "rtl/pass_sched.sv",
    "rtl/tap_store.sv",
    "rtl/est_fifo.sv",
    "rtl/kf_predict.sv",
    "rtl/kf_gain.sv",
    "rtl/kf_update.sv",
    "rtl/link_acc.sv",
    "rtl/reg_axi.sv",
    "rtl/cfg_active.sv",
    "rtl/malchin_kct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "malchin_kct_tb",
    "files": [
      "tb/malchin_kct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=7",
      "+test=bank_conflict",
      "+test=errors",
      "+test=extremes",
      "+test=class,reg_reset",
      "+test=core_reset,reset_edge,held_repeat,reset_pattern,stream_stops,stream_race",
      "+test=held_reset,late_duplicate,first_stream,reordered_tail,reordered_tail_next,late_stream,repeat_copies",
      "+test=axi",
      "+test=symbols",
      "+test=mantissas"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kct_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
