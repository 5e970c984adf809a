{
  "top": "caledonia_enc",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_handshake.sv",
    "rtl/config_regs.sv",
    "rtl/pixel_in.sv",
    "rtl/color_palette.sv",
    "rtl/color_counter.sv",
    "rtl/rect_buffer.sv",
    "rtl/rect_scheduler.sv",
    "rtl/stream_feeder.sv",
    "rtl/huffman_encoder.sv",
    "rtl/bit_packer.sv",
    "rtl/writeback_queue.sv",
    "rtl/match_select.sv",
    "rtl/deflate_engine.sv",
    "rtl/tight_formatter.sv",
    "rtl/output_fifo.sv",
    "rtl/enc_out.sv",
    "rtl/caledonia_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "out_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caledonia_enc_tb",
    "files": [
      "tb/caledonia_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=encodings",
      "+test=streams",
      "+test=incompressible",
      "+test=overlap",
      "+test=backpressure +seed=3",
      "+test=reset_core",
      "+test=reset_out",
      "+test=reset_slow",
      "+test=reset_burst",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tight_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
