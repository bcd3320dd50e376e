{
  "top": "sde_channel",
  "files": [
    "build/power/src/rtl/sde_clock_gate.sv",
    "build/power/src/rtl/sde_engine.sv",
    "build/power/src/rtl/sde_scheduler.sv",
    "build/power/src/rtl/sde_bank_ram.sv",
    "build/power/src/rtl/sde_playlist_ram.sv",
    "build/power/src/rtl/sde_bank_xbar.sv",
    "build/power/src/rtl/sde_replay.sv",
    "build/power/src/rtl/sde_channel_regs.sv",
    "build/power/src/rtl/sde_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sde_channel_tb",
    "files": [
      "tb/sde_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=playlist",
      "+test=trigger",
      "+test=reset +seed=1",
      "+test=random +seed=3",
      "+test=saturation",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sde_model/channel.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sde_channel_1_4/config.mk",
    "sdc": [
      "flow/sdc/sde_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "encode_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
