{
  "top": "grodno_tc",
  "files": [
    "rtl/gtc_pkg.sv",
    "rtl/gtc_clock_gate.sv",
    "rtl/gtc_sync.sv",
    "rtl/gtc_reset_sync.sv",
    "rtl/gtc_sram_1r1w.sv",
    "rtl/gtc_sram_1rw.sv",
    "rtl/gtc_ingress.sv",
    "rtl/gtc_context.sv",
    "rtl/gtc_crc_check.sv",
    "rtl/gtc_parser.sv",
    "rtl/gtc_residence.sv",
    "rtl/gtc_rewrite.sv",
    "rtl/gtc_crc_regen.sv",
    "rtl/gtc_counters.sv",
    "rtl/gtc_apb.sv",
    "rtl/gtc_regs.sv",
    "rtl/grodno_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "grodno_tc_tb",
    "files": ["tb/gtc_model_pkg.sv", "tb/grodno_tc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=frames,event_types", "+test=special,event_writes,top_bytes",
                 "+test=back2back", "+test=flood", "+test=waits", "+test=core_reset",
                 "+test=apb_reset,apb_pulses", "+test=registers", "+test=counters",
                 "+test=frames,event_types +seed=2", "+test=special,event_writes,top_bytes +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gtc_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": 272.0},
  "lineage": {"kind": "own", "documents": []}
}
