{
  "top": "sde_top",
  "files": [
    "rtl/sde_clock_gate.sv",
    "rtl/sde_engine.sv",
    "rtl/sde_scheduler.sv",
    "rtl/sde_bank_ram.sv",
    "rtl/sde_playlist_ram.sv",
    "rtl/sde_bank_xbar.sv",
    "rtl/sde_replay.sv",
    "rtl/sde_channel_regs.sv",
    "rtl/sde_channel.sv",
    "rtl/sde_sync.sv",
    "rtl/sde_reset_bypass.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_station.sv",
    "rtl/sde_skid_station.sv",
    "rtl/sde_ahb_slave.sv",
    "rtl/sde_reg_cdc.sv",
    "rtl/sde_reg_core.sv",
    "rtl/sde_timebase.sv",
    "rtl/sde_trigger_seq.sv",
    "rtl/sde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sde_top_tb",
    "files": [
      "tb/sde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arm_trigger",
      "+test=sequencer +seed=2",
      "+test=registers +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=port_resets +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sde_model/top.py",
  "macros": [
    "sde_channel",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sde_top/config.mk",
    "sdc": [
      "flow/sdc/sde_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
