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
    "build/mend/rtl/reset_sync.v",
    "build/mend/rtl/sram_256x32.v",
    "build/mend/rtl/bus_pipeline.v",
    "build/mend/rtl/spine_stage.v",
    "build/mend/rtl/stream_receiver.v",
    "build/mend/rtl/config_parser.v",
    "build/mend/rtl/staging_buffer.v",
    "build/mend/rtl/tap_distributor.v",
    "build/mend/rtl/hypothesis_table.v",
    "build/mend/rtl/set_selector.v",
    "build/mend/rtl/peak_ranker.v",
    "build/mend/rtl/pruning_unit.v",
    "build/mend/rtl/result_formatter.v",
    "build/mend/rtl/kernite_pca.v"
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
      "build/mend/tb/kernite_pca_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "build/mend/tests/cases"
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
  "model": "build/mend/model/kernite_pca_model.py",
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
