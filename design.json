{
  "top": "wue",
  "files": [
    "rtl/wue_sync.sv",
    "rtl/wue_reset_sync.sv",
    "rtl/wue_clock_gate.sv",
    "rtl/wue_sram_256x128.sv",
    "rtl/wue_sram_256x64.sv",
    "rtl/wue_bank_pair.sv",
    "rtl/wue_fp32_add.sv",
    "rtl/wue_bf16_mul.sv",
    "rtl/wue_stochastic_round.sv",
    "rtl/wue_random.sv",
    "rtl/wue_update_lane.sv",
    "rtl/wue_update_sequencer.sv",
    "rtl/wue_gradient_port.sv",
    "rtl/wue_accumulate.sv",
    "rtl/wue_fill_port.sv",
    "rtl/wue_drain_port.sv",
    "rtl/wue_weight_port.sv",
    "rtl/wue_register_file.sv",
    "rtl/wue_mode_control.sv",
    "rtl/wue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wue_tb",
    "files": [
      "tb/wue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=returns +seed=21 +phase=0",
      "+test=returns +seed=21 +phase=1",
      "+test=specials +seed=3 +cfg_phase_ns=0.7",
      "+test=drain +seed=4 +cfg_phase_ns=1.9",
      "+test=weights +seed=5 +cfg_phase_ns=3.1",
      "+test=registers +seed=6 +cfg_phase_ns=0.4",
      "+test=core_reset +seed=7 +cfg_phase_ns=2.3",
      "+test=cfg_reset +seed=8 +cfg_phase_ns=1.1",
      "+test=reset_sweep +kind=core +seed=9 +cfg_phase_ns=0.2",
      "+test=reset_sweep +kind=cfg +seed=10 +cfg_phase_ns=1.7",
      "+test=reset_sweep +kind=both +seed=11 +cfg_phase_ns=3.3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wue_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wue.sdc"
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
