{
  "top": "kex_engine",
  "files": [
    "rtl/sync_flop.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/priority_encoder.sv",
    "rtl/round_robin_picker.sv",
    "rtl/ahb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/sha512_round.sv",
    "rtl/hkdf_ctrl.sv",
    "rtl/hash_unit.sv",
    "rtl/field_multiplier.sv",
    "rtl/field_addsub.sv",
    "rtl/ladder_sequencer.sv",
    "rtl/field_lane.sv",
    "rtl/stream_rx.sv",
    "rtl/stream_tx.sv",
    "rtl/entropy_fifo.sv",
    "rtl/nonce_filter.sv",
    "rtl/install_stage.sv",
    "rtl/session_scheduler.sv",
    "rtl/handshake_ctrl.sv",
    "rtl/kex_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kex_engine_tb",
    "files": [
      "tb/bench_host.sv",
      "tb/kex_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 80,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contexts",
      "+test=late_session",
      "+test=replay",
      "+test=burst",
      "+test=malformed",
      "+test=zero_secret",
      "+test=registers",
      "+test=resets",
      "+test=random_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kex_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "handshake_cycles_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
