{
  "top": "grodno_tc",
  "files": [
    "build/eco1/src/rtl/gtc_pkg.sv",
    "build/eco1/src/rtl/gtc_clock_gate.sv",
    "build/eco1/src/rtl/gtc_sync.sv",
    "build/eco1/src/rtl/gtc_reset_sync.sv",
    "build/eco1/src/rtl/gtc_sram_1r1w.sv",
    "build/eco1/src/rtl/gtc_sram_1rw.sv",
    "build/eco1/src/rtl/gtc_ingress.sv",
    "build/eco1/src/rtl/gtc_context.sv",
    "build/eco1/src/rtl/gtc_crc_check.sv",
    "build/eco1/src/rtl/gtc_parser.sv",
    "build/eco1/src/rtl/gtc_residence.sv",
    "build/eco1/src/rtl/gtc_rewrite.sv",
    "build/eco1/src/rtl/gtc_crc_regen.sv",
    "build/eco1/src/rtl/gtc_counters.sv",
    "build/eco1/src/rtl/gtc_apb.sv",
    "build/eco1/src/rtl/gtc_regs.sv",
    "build/eco1/src/rtl/grodno_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grodno_tc_tb",
    "files": [
      "build/eco1/src/tb/gtc_model_pkg.sv",
      "build/eco1/src/tb/grodno_tc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames,event_types",
      "+test=special,event_writes",
      "+test=back2back",
      "+test=flood",
      "+test=waits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=counters",
      "+test=frames,event_types +seed=2",
      "+test=special,event_writes +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/gtc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco1/src/flow/config.mk",
    "sdc": [
      "build/eco1/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 272.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}