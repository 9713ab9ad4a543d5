{
  "top": "pls_top",
  "files": [
    "rtl/pls_pkg.sv",
    "rtl/pls_axi_master.sv",
    "rtl/pls_clock_div.sv",
    "rtl/pls_clock_gate.sv",
    "rtl/pls_fb_conv.sv",
    "rtl/pls_inflight.sv",
    "rtl/pls_lite_cross.sv",
    "rtl/pls_merge.sv",
    "rtl/pls_pack_channel.sv",
    "rtl/pls_part.sv",
    "rtl/pls_part_arbiter.sv",
    "rtl/pls_part_busy.sv",
    "rtl/pls_part_inq.sv",
    "rtl/pls_part_issue.sv",
    "rtl/pls_part_outq.sv",
    "rtl/pls_part_pack.sv",
    "rtl/pls_part_tile.sv",
    "rtl/pls_part_unpack.sv",
    "rtl/pls_regfile_128x64.sv",
    "rtl/pls_regs.sv",
    "rtl/pls_reset_sync.sv",
    "rtl/pls_resp_buffer.sv",
    "rtl/pls_shader_in.sv",
    "rtl/pls_shader_out.sv",
    "rtl/pls_sram_256x64.sv",
    "rtl/pls_steer.sv",
    "rtl/pls_tagq.sv",
    "rtl/pls_tile_engine.sv",
    "rtl/pls_tile_gearbox.sv",
    "rtl/pls_tile_queue.sv",
    "rtl/pls_tile_reorder.sv",
    "rtl/pls_tile_seq.sv",
    "rtl/pls_top.sv",
    "rtl/pls_unpack_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pls_tb",
    "files": [
      "tb/pls_tb_ref.sv",
      "tb/pls_tb_l2.sv",
      "tb/pls_tb_lite.sv",
      "tb/pls_tb_shader.sv",
      "tb/pls_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/conv_pack.hex",
      "tests/cases/conv_unpack.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=formats",
      "+test=swap",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=errors",
      "+test=mapping",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pls_model.py",
  "macros": [
    "macros/fakeram_256x64.v",
    "macros/fakeregfile_128x64.v",
    "macros/asap7_cells.v",
    "pls_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pls_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FFT Processor Design for OFDM Systems"
    ]
  }
}
