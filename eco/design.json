{
  "top": "sync_refiner",
  "files": [
    "build/eco/src/rtl/sync_refiner_pkg.sv",
    "build/eco/src/rtl/bank_array.sv",
    "build/eco/src/rtl/capture_writer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/config_sync.sv",
    "build/eco/src/rtl/correlator_lane.sv",
    "build/eco/src/rtl/decision_unit.sv",
    "build/eco/src/rtl/gold_common.sv",
    "build/eco/src/rtl/gold_generator.sv",
    "build/eco/src/rtl/ramp_generator.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/result_stream.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/sincos_table.sv",
    "build/eco/src/rtl/sram_bank.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sync_refiner.sv"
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
      "build/eco/src/model/sync_refiner_model_pkg.sv",
      "build/eco/src/tb/sync_refiner_scoreboard_pkg.sv",
      "build/eco/src/tb/sync_refiner_tb.sv"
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
  "model": "build/eco/src/model/sync_refiner_model_pkg.sv",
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
