{
  "top": "vgu",
  "files": [
    "rtl/vgu_clock_gate.sv",
    "rtl/vgu_clock_mux.sv",
    "rtl/vgu_sram.sv",
    "rtl/vgu_write_queue.sv",
    "rtl/vgu_fill.sv",
    "rtl/vgu_command.sv",
    "rtl/vgu_pass_sequencer.sv",
    "rtl/vgu_lane_issue.sv",
    "rtl/vgu_bank_arbiter.sv",
    "rtl/vgu_read_crossbar.sv",
    "rtl/vgu_reorder.sv",
    "rtl/vgu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vgu_tb",
    "files": ["model/vgu_model.sv", "tb/vgu_tb_pkg.sv", "tb/vgu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=backpressure",
      "+test=stalls",
      "+test=range",
      "+test=eight",
      "+test=packets",
      "+test=reset",
      "+test=chain",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vgu_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vgu_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
