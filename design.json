{
  "top": "tulameen_lss",
  "files": [
    "rtl/lss_reset_sync.sv",
    "rtl/lss_clock_gate.sv",
    "rtl/lss_sram_128x64.sv",
    "rtl/lss_sram_256x64.sv",
    "rtl/lss_sram_256x128.sv",
    "rtl/lss_lane_update.sv",
    "rtl/lss_lane.sv",
    "rtl/lss_loader.sv",
    "rtl/lss_integrator.sv",
    "rtl/lss_forward.sv",
    "rtl/lss_divider.sv",
    "rtl/lss_axil_regs.sv",
    "rtl/lss_sequencer.sv",
    "rtl/tulameen_lss.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "axil_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tulameen_lss_tb",
    "files": ["sim/fakeram7_128x64.sv", "sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv", "tb/tulameen_lss_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                 "+test=regs +seed=1", "+test=reset_core +seed=1", "+test=reset_axil +seed=1",
                 "+test=reset_both +seed=1",
                 "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
                 "+test=framing", "+test=extremes", "+test=config +seed=1",
                 "+test=power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lss_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "iteration_margin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
