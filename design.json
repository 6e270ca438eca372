{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_sram_256x128.sv",
    "rtl/chest_sram_256x256.sv",
    "rtl/chest_sram_256x64.sv",
    "rtl/chest_gold.sv",
    "rtl/chest_descrambler.sv",
    "rtl/chest_reg_file.sv",
    "rtl/chest_reg_port.sv",
    "rtl/chest_weight_bank.sv",
    "rtl/chest_output.sv",
    "rtl/chest_saturation.sv",
    "rtl/chest_phase_estimator.sv",
    "rtl/chest_rotation.sv",
    "rtl/chest_wiener.sv",
    "rtl/chest_derotator.sv",
    "rtl/chest_time_interp.sv",
    "rtl/chest_sequencer.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=paced",
      "+test=settings",
      "+test=reset_intake",
      "+test=reset_output",
      "+test=reset_reg",
      "+test=fullscale",
      "+test=framing",
      "+test=pilots",
      "+test=phase_ramps",
      "+test=sweep_stalls +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": 96240
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
