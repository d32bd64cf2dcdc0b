{
  "top": "ats_agent",
  "files": [
    "rtl/ats_sync.sv",
    "rtl/ats_icg.sv",
    "rtl/ats_stage.sv",
    "rtl/ats_lowest.sv",
    "rtl/ats_sram_256x128.sv",
    "rtl/ats_sram_256x64.sv",
    "rtl/ats_regfile_64x64.sv",
    "rtl/ats_regfile_128x64.sv",
    "rtl/ats_lookup_fill.sv",
    "rtl/ats_lookup_way.sv",
    "rtl/ats_lookup.sv",
    "rtl/ats_intake.sv",
    "rtl/ats_inflight.sv",
    "rtl/ats_itag.sv",
    "rtl/ats_inject.sv",
    "rtl/ats_complete.sv",
    "rtl/ats_config_slave.sv",
    "rtl/ats_config_regs.sv",
    "rtl/ats_config.sv",
    "rtl/ats_agent.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "cfg_clk", "period_ns": 1.702, "target_ns": 1.702}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ats_tb",
    "files": ["model/ats_ref_model.sv", "tb/ats_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 8,
    "plusargs": ["+test=workload", "+test=delay", "+test=inject", "+test=invalidate", "+test=itag",
                 "+test=fill", "+test=config", "+test=reset_core", "+test=reset_cfg",
                 "+test=backpressure", "+test=random +seed=1", "+test=random +seed=2"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ats_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/ats_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
