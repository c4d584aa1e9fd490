{
  "top": "foraker_ela",
  "files": [
    "rtl/ela_sync.sv",
    "rtl/ela_reset_sync.sv",
    "rtl/ela_clock_gate.sv",
    "rtl/ela_pipe.sv",
    "rtl/ela_sram.sv",
    "rtl/ela_comparator.sv",
    "rtl/ela_port.sv",
    "rtl/ela_matrix.sv",
    "rtl/ela_chan_out.sv",
    "rtl/ela_chan_in.sv",
    "rtl/ela_sequencer.sv",
    "rtl/ela_timestamp.sv",
    "rtl/ela_capture.sv",
    "rtl/ela_regbus.sv",
    "rtl/ela_ring_bridge.sv",
    "rtl/ela_ring_node.sv",
    "rtl/foraker_ela.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_la", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_la_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "foraker_ela_tb",
    "files": [
      "tb/ela_tb_pkg.sv",
      "tb/ela_ring_agent.sv",
      "tb/ela_chan_partners.sv",
      "tb/foraker_ela_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases +cases=capture_wrap,channels,commands,comparators,registers,reset,sequencer,trigger_entry",
      "+test=wrap",
      "+test=sequencer +seed=1",
      "+test=registers",
      "+test=ring",
      "+test=reset_la",
      "+test=reset_ring",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cross",
      "+test=handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ela_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/foraker_ela.sdc"]},
  "goal": {"figure": "bench_capture_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
