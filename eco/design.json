{
  "top": "kernite_pca",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sine_table.v",
    "rtl/tap_fifo.v",
    "rtl/slice_sequencer.v",
    "rtl/phase_generator.v",
    "rtl/rotate_lane.v",
    "rtl/peak_unit.v",
    "rtl/pca_slice.v",
    "build/eco/rtl/reset_sync.v",
    "build/eco/rtl/sram_256x32.v",
    "build/eco/rtl/bus_pipeline.v",
    "build/eco/rtl/spine_stage.v",
    "build/eco/rtl/stream_receiver.v",
    "build/eco/rtl/config_parser.v",
    "build/eco/rtl/staging_buffer.v",
    "build/eco/rtl/tap_distributor.v",
    "build/eco/rtl/hypothesis_table.v",
    "build/eco/rtl/set_selector.v",
    "build/eco/rtl/peak_ranker.v",
    "build/eco/rtl/pruning_unit.v",
    "build/eco/rtl/result_formatter.v",
    "build/eco/rtl/kernite_pca.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_bus",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kernite_pca_tb",
    "files": [
      "build/eco/tb/kernite_pca_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "build/eco/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_min",
      "+test=backpressure",
      "+test=malformed",
      "+test=config",
      "+test=windows",
      "+test=pruning",
      "+test=reset_framing",
      "+test=symbol_mix",
      "+test=prune_stall",
      "+test=config_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/kernite_pca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "pca_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
