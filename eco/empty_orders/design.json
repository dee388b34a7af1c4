{
  "top": "eder_sre",
  "files": [
    "build/eco/empty_orders/src/rtl/eder_sre_pkg.sv",
    "build/eco/empty_orders/src/rtl/sync_2ff.sv",
    "build/eco/empty_orders/src/rtl/reset_sync.sv",
    "build/eco/empty_orders/src/rtl/clock_gate.sv",
    "build/eco/empty_orders/src/rtl/sram_256x64.sv",
    "build/eco/empty_orders/src/rtl/capture.sv",
    "build/eco/empty_orders/src/rtl/peak_in.sv",
    "build/eco/empty_orders/src/rtl/nco_table.sv",
    "build/eco/empty_orders/src/rtl/carry_save_multiplier.sv",
    "build/eco/empty_orders/src/rtl/mixer.sv",
    "build/eco/empty_orders/src/rtl/covariance.sv",
    "build/eco/empty_orders/src/rtl/prefix_adder.sv",
    "build/eco/empty_orders/src/rtl/angle_unit.sv",
    "build/eco/empty_orders/src/rtl/rotation_lane.sv",
    "build/eco/empty_orders/src/rtl/jacobi.sv",
    "build/eco/empty_orders/src/rtl/booth_multiplier.sv",
    "build/eco/empty_orders/src/rtl/order_freq.sv",
    "build/eco/empty_orders/src/rtl/pairing.sv",
    "build/eco/empty_orders/src/rtl/det_fifo.sv",
    "build/eco/empty_orders/src/rtl/eder_sre.sv"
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
      "build/eco/empty_orders/src/tb/eder_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/empty_orders/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/empty_orders/src/tests/cases",
      "+test=empty_orders +cases=build/eco/empty_orders/src/tests/cases",
      "+test=frames +cases=build/eco/empty_orders/src/tests/cases",
      "+test=capture_errors +cases=build/eco/empty_orders/src/tests/cases",
      "+test=backpressure +cases=build/eco/empty_orders/src/tests/cases",
      "+test=config +cases=build/eco/empty_orders/src/tests/cases",
      "+test=resets +cases=build/eco/empty_orders/src/tests/cases +seed=2",
      "+test=fifo_reset +cases=build/eco/empty_orders/src/tests/cases +reset=compute",
      "+test=fifo_reset +cases=build/eco/empty_orders/src/tests/cases +reset=fabric",
      "+test=reset_sweep +cases=build/eco/empty_orders/src/tests/cases",
      "+test=reset_start +cases=build/eco/empty_orders/src/tests/cases +start=apart +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_start +cases=build/eco/empty_orders/src/tests/cases +start=together +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/empty_orders/src/model/sre_model.py",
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
