{
  "top": "sde_top",
  "files": [
    "build/trig_seq/src/rtl/sde_clock_gate.sv",
    "build/trig_seq/src/rtl/sde_engine.sv",
    "build/trig_seq/src/rtl/sde_scheduler.sv",
    "build/trig_seq/src/rtl/sde_bank_ram.sv",
    "build/trig_seq/src/rtl/sde_playlist_ram.sv",
    "build/trig_seq/src/rtl/sde_bank_xbar.sv",
    "build/trig_seq/src/rtl/sde_replay.sv",
    "build/trig_seq/src/rtl/sde_channel_regs.sv",
    "build/trig_seq/src/rtl/sde_channel.sv",
    "build/trig_seq/src/rtl/sde_sync.sv",
    "build/trig_seq/src/rtl/sde_reset_bypass.sv",
    "build/trig_seq/src/rtl/sde_reset_sync.sv",
    "build/trig_seq/src/rtl/sde_station.sv",
    "build/trig_seq/src/rtl/sde_skid_station.sv",
    "build/trig_seq/src/rtl/sde_ahb_slave.sv",
    "build/trig_seq/src/rtl/sde_reg_cdc.sv",
    "build/trig_seq/src/rtl/sde_reg_core.sv",
    "build/trig_seq/src/rtl/sde_timebase.sv",
    "build/trig_seq/src/rtl/sde_trigger_seq.sv",
    "build/trig_seq/src/rtl/sde_trigger_delay.sv",
    "build/trig_seq/src/rtl/sde_top.sv"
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
      "build/trig_seq/src/tb/sde_top_tb.sv"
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
      "+test=port_resets +seed=6",
      "+test=delay_values +seed=7",
      "+test=delay_write +seed=8",
      "+test=delay_resets +seed=9",
      "+test=seq_head +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/trig_seq/src/model/sde_model/top.py",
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
