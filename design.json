{
  "top": "sync_refiner",
  "files": [
    "rtl/sync_refiner_pkg.sv",
    "rtl/bank_array.sv",
    "rtl/capture_writer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/correlator_lane.sv",
    "rtl/decision_unit.sv",
    "rtl/gold_common.sv",
    "rtl/gold_generator.sv",
    "rtl/ramp_generator.sv",
    "rtl/reset_sync.sv",
    "rtl/result_stream.sv",
    "rtl/ring_node.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_refiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sync_refiner_tb",
    "files": [
      "model/sync_refiner_model_pkg.sv",
      "tb/sync_refiner_scoreboard_pkg.sv",
      "tb/sync_refiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=search +seed=1",
      "+test=overrun +seed=2",
      "+test=identity +seed=3",
      "+test=stalls +seed=4",
      "+test=ring +seed=5",
      "+test=resets +seed=6",
      "+test=min_reset +seed=7",
      "+test=workload +seed=8",
      "+test=tracking +seed=9",
      "+test=winners +seed=10",
      "+test=weak +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sync_refiner_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sync_refiner/setup.tcl",
    "sdc": [
      "constraints/sync_refiner_grade_130.sdc",
      "constraints/sync_refiner_func.sdc"
    ]
  },
  "goal": {
    "figure": "step_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
