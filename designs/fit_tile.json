{
  "top": "fit_tile",
  "files": [
    "rtl/fitter_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fit_adder_tree.sv",
    "rtl/fit_context.sv",
    "rtl/fit_lanes.sv",
    "rtl/fit_operands.sv",
    "rtl/fit_residual.sv",
    "rtl/fit_result.sv",
    "rtl/fit_round.sv",
    "rtl/fit_scheduler.sv",
    "rtl/fit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_rpc_fitter",
    "files": [
      "rtl/builder_search.sv",
      "rtl/builder_seed.sv",
      "rtl/candidate_builder.sv",
      "rtl/clusterer.sv",
      "rtl/coefficient_bus.sv",
      "rtl/coefficient_table.sv",
      "rtl/conditioner.sv",
      "rtl/dispatcher.sv",
      "rtl/hit_input.sv",
      "rtl/output_merger.sv",
      "rtl/register_file.sv",
      "rtl/register_port.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/rpc_fitter.sv",
      "rtl/sram_cluster.sv",
      "rtl/sram_coef.sv",
      "rtl/stall_control.sv",
      "rtl/synchronizer.sv",
      "model/fitter_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/register_master.sv",
      "tb/track_sink.sv",
      "tb/tb_rpc_fitter.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=2",
      "+test=ready_after_valid +seed=3",
      "+test=resets +seed=4",
      "+test=reset_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=registers +seed=5",
      "+test=limits +seed=6",
      "+test=realign +seed=7",
      "+test=drain +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fitter_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fit_tile/settings.tcl",
    "sdc": [
      "constraints/fit_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
