{
  "top": "pls_part",
  "files": [
    "rtl/pls_pkg.sv",
    "rtl/pls_clock_gate.sv",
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
    "rtl/pls_sram_256x64.sv",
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
    "sync": true
  },
  "bench": {
    "top": "pls_part_tb",
    "files": [
      "tb/pls_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/conv_pack.hex",
      "tests/cases/conv_unpack.hex"
    ],
    "seconds": 15,
    "plusargs": [
      "+run=rate",
      "+run=random +seed=1",
      "+run=tile",
      "+run=reset",
      "+run=formats",
      "+run=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "macros/fakeram_256x64.v",
    "macros/asap7_cells.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pls_part_func.sdc"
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
