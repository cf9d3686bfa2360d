{
  "top": "mica_bb",
  "files": [
    "rtl/common/mica_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_handshake.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sync_bits.sv",
    "rtl/engine/carrier_nco.sv",
    "rtl/engine/code_nco.sv",
    "rtl/engine/code_replica.sv",
    "rtl/engine/corr_engine.sv",
    "rtl/engine/engine_activity.sv",
    "rtl/engine/engine_pins.sv",
    "rtl/engine/engine_registers.sv",
    "rtl/engine/engine_sequencer.sv",
    "rtl/engine/tap_accumulator.sv",
    "rtl/engine/tap_bank.sv",
    "rtl/engine/wipeoff.sv",
    "rtl/top/adc_rate_monitor.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/capture.sv",
    "rtl/top/chunk_control.sv",
    "rtl/top/chunk_ram.sv",
    "rtl/top/clock_bias_filter.sv",
    "rtl/top/clock_mux.sv",
    "rtl/top/clock_reset_unit.sv",
    "rtl/top/code_ram.sv",
    "rtl/top/code_unit.sv",
    "rtl/top/context_ram.sv",
    "rtl/top/context_unit.sv",
    "rtl/top/context_update.sv",
    "rtl/top/cordic_vector.sv",
    "rtl/top/glitch_free_mux.sv",
    "rtl/top/handover_sync.sv",
    "rtl/top/history_ram.sv",
    "rtl/top/history_unit.sv",
    "rtl/top/loop_divider.sv",
    "rtl/top/loop_multiplier.sv",
    "rtl/top/loop_processor.sv",
    "rtl/top/mica_bb.sv",
    "rtl/top/mode_controller.sv",
    "rtl/top/pass_scheduler.sv",
    "rtl/top/register_block.sv",
    "rtl/top/replay_tree.sv",
    "rtl/top/reset_pipeline.sv",
    "rtl/top/ring_entry.sv",
    "rtl/top/ring_exit.sv",
    "rtl/top/sum_normalizer.sv",
    "rtl/top/sum_ram.sv",
    "rtl/top/sum_unit.sv",
    "rtl/top/timescale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_hi",
      "period_ns": 0.8146,
      "target_ns": 0.8146
    },
    {
      "port": "pll_lo",
      "period_ns": 2.4438,
      "target_ns": 2.4438
    },
    {
      "port": "adc_clk",
      "period_ns": 8.146,
      "target_ns": 8.146
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mica_bb_tb",
    "files": [
      "tb/mica_bb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=code_wrap_wide",
      "+case=pps_switch",
      "+case=doppler",
      "+case=reset_core",
      "+case=reset_adc",
      "+case=reset_ring",
      "+case=reset_traffic",
      "+case=ring_registers",
      "+case=staged_write",
      "+case=mode_round_trip",
      "+case=pps_enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "corr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/mica_bb_wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channels_per_chunk",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
