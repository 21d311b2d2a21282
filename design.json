{
  "top": "pallene_rvs",
  "files": [
    "rtl/pallene_pkg.sv",
    "rtl/pallene_apb_regs.sv",
    "rtl/pallene_best_two.sv",
    "rtl/pallene_broadcast.sv",
    "rtl/pallene_clock_gate.sv",
    "rtl/pallene_config_sync.sv",
    "rtl/pallene_egress.sv",
    "rtl/pallene_frame_ctrl.sv",
    "rtl/pallene_ingress.sv",
    "rtl/pallene_lane.sv",
    "rtl/pallene_pixel_loader.sv",
    "rtl/pallene_queue_ram.sv",
    "rtl/pallene_reset_sync.sv",
    "rtl/pallene_rvs.sv",
    "rtl/pallene_sram_bank.sv",
    "rtl/pallene_sync.sv",
    "rtl/pallene_target_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pallene_rvs_tb",
    "files": [
      "model/pallene_model_pkg.sv",
      "tb/pallene_tb_pkg.sv",
      "tb/pallene_rvs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=back_to_back",
      "+test=workload",
      "+test=backpressure",
      "+test=commit",
      "+test=apb_reset_commit +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets,reset_edge +verilator+rand+reset+2 +verilator+seed+2",
      "+test=framing",
      "+test=one_beat",
      "+test=random +seed=1",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random_start +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pallene_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pallene_rvs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
