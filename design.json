{
  "top": "eder_sre",
  "files": [
    "rtl/eder_sre_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/capture.sv",
    "rtl/peak_in.sv",
    "rtl/nco_table.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/mixer.sv",
    "rtl/covariance.sv",
    "rtl/prefix_adder.sv",
    "rtl/angle_unit.sv",
    "rtl/rotation_lane.sv",
    "rtl/jacobi.sv",
    "rtl/booth_multiplier.sv",
    "rtl/order_freq.sv",
    "rtl/pairing.sv",
    "rtl/det_fifo.sv",
    "rtl/eder_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eder_sre_tb",
    "files": [
      "tb/eder_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty_orders",
      "+test=frames,capture_errors",
      "+test=backpressure",
      "+test=config",
      "+test=resets,reset_sweep +seed=2",
      "+test=fifo_reset +reset=compute",
      "+test=fifo_reset +reset=fabric",
      "+test=reset_start +start=apart +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_start +start=together +verilator+rand+reset+2 +verilator+seed+4",
      "+test=lost_stream",
      "+test=renumber"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sre_model.py",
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
    "figure": "lane_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
