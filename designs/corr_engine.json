{
  "top": "corr_engine",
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
    "rtl/engine/wipeoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8146,
      "target_ns": 0.8146
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mica_bb_tb",
    "files": [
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
      "rtl/top/timescale.sv",
      "tb/mica_bb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+case=workload",
      "+case=code_wrap_wide",
      "+case=code_wrap_narrow",
      "+case=doppler",
      "+case=reset_core",
      "+case=reset_adc",
      "+case=reset_ring",
      "+case=reset_traffic",
      "+case=ring_registers",
      "+case=staged_write",
      "+case=mode_round_trip"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/corr_engine_wide.sdc"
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
