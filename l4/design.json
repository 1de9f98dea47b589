{
  "top": "kernite_pca_l4",
  "files": [
    "build/l4/rtl/clock_gate.v",
    "build/l4/rtl/sram_256x64.v",
    "build/l4/rtl/sine_table.v",
    "build/l4/rtl/tap_fifo.v",
    "build/l4/rtl/slice_sequencer.v",
    "build/l4/rtl/phase_generator.v",
    "build/l4/rtl/rotate_lane.v",
    "build/l4/rtl/peak_unit.v",
    "build/l4/rtl/pca_slice_l4.v",
    "build/l4/rtl/reset_sync.v",
    "build/l4/rtl/sram_256x32.v",
    "build/l4/rtl/bus_pipeline.v",
    "build/l4/rtl/spine_stage.v",
    "build/l4/rtl/stream_receiver.v",
    "build/l4/rtl/config_parser.v",
    "build/l4/rtl/staging_buffer.v",
    "build/l4/rtl/tap_distributor.v",
    "build/l4/rtl/hypothesis_table.v",
    "build/l4/rtl/set_selector.v",
    "build/l4/rtl/peak_ranker.v",
    "build/l4/rtl/pruning_unit.v",
    "build/l4/rtl/result_formatter.v",
    "build/l4/rtl/kernite_pca_l4.v"
  ],
  "inc": [
    "build/l4/rtl"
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
      "build/l4/tb/kernite_pca_tb.sv"
    ],
    "inc": [
      "build/l4/rtl"
    ],
    "data": [
      "build/l4/tests/cases"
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
      "+test=symbol_mix,abandon_stall",
      "+test=prune_stall,random_stall",
      "+test=config_stall,table_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/l4/model/kernite_pca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "pca_slice_l4"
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
