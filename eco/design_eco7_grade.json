{
  "top": "pls_top",
  "files": [
    "build/eco7_grade/src/rtl/pls_pkg.sv",
    "build/eco7_grade/src/rtl/pls_axi_master.sv",
    "build/eco7_grade/src/rtl/pls_clock_div.sv",
    "build/eco7_grade/src/rtl/pls_clock_gate.sv",
    "build/eco7_grade/src/rtl/pls_fb_conv.sv",
    "build/eco7_grade/src/rtl/pls_inflight.sv",
    "build/eco7_grade/src/rtl/pls_lite_cross.sv",
    "build/eco7_grade/src/rtl/pls_merge.sv",
    "build/eco7_grade/src/rtl/pls_pack_channel.sv",
    "build/eco7_grade/src/rtl/pls_part.sv",
    "build/eco7_grade/src/rtl/pls_part_arbiter.sv",
    "build/eco7_grade/src/rtl/pls_part_busy.sv",
    "build/eco7_grade/src/rtl/pls_part_inq.sv",
    "build/eco7_grade/src/rtl/pls_part_issue.sv",
    "build/eco7_grade/src/rtl/pls_part_outq.sv",
    "build/eco7_grade/src/rtl/pls_part_pack.sv",
    "build/eco7_grade/src/rtl/pls_part_tile.sv",
    "build/eco7_grade/src/rtl/pls_part_unpack.sv",
    "build/eco7_grade/src/rtl/pls_regfile_128x64.sv",
    "build/eco7_grade/src/rtl/pls_regs.sv",
    "build/eco7_grade/src/rtl/pls_reset_sync.sv",
    "build/eco7_grade/src/rtl/pls_resp_buffer.sv",
    "build/eco7_grade/src/rtl/pls_shader_in.sv",
    "build/eco7_grade/src/rtl/pls_shader_out.sv",
    "build/eco7_grade/src/rtl/pls_sram_256x64.sv",
    "build/eco7_grade/src/rtl/pls_steer.sv",
    "build/eco7_grade/src/rtl/pls_tagq.sv",
    "build/eco7_grade/src/rtl/pls_tile_engine.sv",
    "build/eco7_grade/src/rtl/pls_tile_gearbox.sv",
    "build/eco7_grade/src/rtl/pls_tile_queue.sv",
    "build/eco7_grade/src/rtl/pls_tile_reorder.sv",
    "build/eco7_grade/src/rtl/pls_tile_seq.sv",
    "build/eco7_grade/src/rtl/pls_top.sv",
    "build/eco7_grade/src/rtl/pls_unpack_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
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
      "build/eco7_grade/src/tb/pls_tb_ref.sv",
      "build/eco7_grade/src/tb/pls_tb_l2.sv",
      "build/eco7_grade/src/tb/pls_tb_lite.sv",
      "build/eco7_grade/src/tb/pls_tb_shader.sv",
      "build/eco7_grade/src/tb/pls_tb.sv"
    ],
    "inc": [
      "build/eco7_grade/src/tb"
    ],
    "data": [
      "tests/cases/conv_pack.hex",
      "tests/cases/conv_unpack.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=formats",
      "+test=swap",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=errors",
      "+test=mapping",
      "+test=order",
      "+test=pitch_hold",
      "+test=reset_entry",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco7_grade/src/model/pls_model.py",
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
      "build/eco7_grade/src/constraints/pls_top_func.sdc"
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
