{
  "top": "cce_engine",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_bucket_update.sv",
    "rtl/cce_candidate.sv",
    "rtl/cce_encoder.sv",
    "rtl/cce_hash.sv",
    "rtl/cce_packer.sv",
    "rtl/cce_parse.sv",
    "rtl/cce_compress.sv",
    "rtl/cce_decoder_parser.sv",
    "rtl/cce_decoder.sv",
    "rtl/cce_engine_bist.sv",
    "rtl/cce_engine_control.sv",
    "rtl/cce_engine_drain.sv",
    "rtl/cce_engine_ingress.sv",
    "rtl/cce_engine_memory_mux.sv",
    "rtl/cce_bist_mux.sv",
    "rtl/cce_sram_128x64.sv",
    "rtl/cce_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "ctl_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_reset_early",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cce_tb",
    "files": [
      "rtl/cce_bist_sequencer.sv",
      "rtl/cce_clock_gate.sv",
      "rtl/cce_beat_fifo.sv",
      "rtl/cce_byte_packer.sv",
      "rtl/cce_dst_port.sv",
      "rtl/cce_collector.sv",
      "rtl/cce_desc_queue.sv",
      "rtl/cce_distributor.sv",
      "rtl/cce_sync.sv",
      "rtl/cce_reg_cdc.sv",
      "rtl/cce_regs.sv",
      "rtl/cce_reset_sync.sv",
      "rtl/cce_spine_stage.sv",
      "rtl/cce_sram_32x46.sv",
      "rtl/cce_stream_input.sv",
      "rtl/cce_top.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=roundtrip",
      "+test=mixed +seed=2",
      "+test=mode_switch",
      "+test=malformed",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +sram_fault=bank_1 +fail_bits=1,5,10,14,19,23,28,32",
      "+test=bist_fault +sram_fault=u_offset_table +fail_bits=36",
      "+test=dst_stall",
      "+test=desc_race",
      "+test=workload",
      "+test=rates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_engine.mk",
    "sdc": [
      "flow/cce_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
