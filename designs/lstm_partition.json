{
  "top": "lstm_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_pointer_bank.sv",
    "rtl/sram_weight_bank.sv",
    "rtl/sram_accumulator_bank.sv",
    "rtl/element_fifo.sv",
    "rtl/element_queue.sv",
    "rtl/element_fetch.sv",
    "rtl/element_issue.sv",
    "rtl/element_decode.sv",
    "rtl/element_accumulate.sv",
    "rtl/processing_element.sv",
    "rtl/elementwise_activation.sv",
    "rtl/elementwise_multiplier.sv",
    "rtl/elementwise_unit.sv",
    "rtl/march_bist.sv",
    "rtl/lstm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "juneau_lstm_tb",
    "files": [
      "rtl/reset_synchronizer.sv",
      "rtl/clock_mux.sv",
      "rtl/delay_line.sv",
      "rtl/event_stretch.sv",
      "rtl/clock_reset.sv",
      "rtl/stream_in.sv",
      "rtl/ready_select.sv",
      "rtl/stream_out.sv",
      "rtl/weight_dispatch.sv",
      "rtl/broadcaster.sv",
      "rtl/hidden_buffer.sv",
      "rtl/spine_pipeline.sv",
      "rtl/layer_sequencer.sv",
      "rtl/bist_control.sv",
      "rtl/csr_block.sv",
      "rtl/juneau_lstm.sv",
      "tb/juneau_lstm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=forward",
      "+test=backpressure",
      "+test=config",
      "+test=bist",
      "+test=zero",
      "+test=load_rules",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lstm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/lstm_partition.sdc"
    ]
  },
  "goal": {
    "figure": "timestep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EIE: Efficient Inference Engine on Compressed Deep Neural Network"
    ]
  }
}
