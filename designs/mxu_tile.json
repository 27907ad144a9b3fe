{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_cell_leading_zeros.sv",
    "rtl/mxu_cell_decode.sv",
    "rtl/mxu_cell_multiply.sv",
    "rtl/mxu_cell_pair.sv",
    "rtl/mxu_cell_align.sv",
    "rtl/mxu_cell_round.sv",
    "rtl/mxu_cell.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tb",
    "files": [
      "rtl/mxu_pkg.sv",
      "rtl/mxu_clock_gate.sv",
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_queue_ram.sv",
      "rtl/mxu_queue.sv",
      "rtl/mxu_link.sv",
      "rtl/mxu_issue.sv",
      "rtl/mxu_spine_copy.sv",
      "rtl/mxu_drain.sv",
      "rtl/mxu_registers.sv",
      "rtl/mxu_updates.sv",
      "rtl/mxu_register_port.sv",
      "rtl/mxu_tap.sv",
      "rtl/mxu_bist.sv",
      "rtl/mxu_top.sv",
      "macros/fakeregfile_64x64.sv",
      "model/mxu_ref_pkg.sv",
      "tb/mxu_tb_stimulus_pkg.sv",
      "tb/mxu_tb_updates_pkg.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=fp8",
      "+test=bf16",
      "+test=hazards+arith",
      "+test=reserved+updates_clear",
      "+test=regport+updates",
      "+test=bist+bist_ignored",
      "+test=bist_fault+scan_mode +sram_fault=2:58:41:0",
      "+test=reset_main+updates_reset_main+reset_link",
      "+test=reset_reg+updates_reset_reg+reset_register_take",
      "+test=reset_tap+updates_reset_tap",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/mxu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_int8_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
