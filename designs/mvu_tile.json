{
  "top": "mvu_tile",
  "files": [
    "rtl/mvu_pkg.sv",
    "rtl/mvu_booth_product.sv",
    "rtl/mvu_clock_gate.sv",
    "rtl/mvu_csa_tree.sv",
    "rtl/mvu_dot_row.sv",
    "rtl/mvu_sram_256x64.sv",
    "rtl/mvu_tile.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvu_tb",
    "files": [
      "rtl/mvu_cell.sv",
      "rtl/mvu_dequant.sv",
      "rtl/mvu_hidden.sv",
      "rtl/mvu_input_if.sv",
      "rtl/mvu_loop.sv",
      "rtl/mvu_output_if.sv",
      "rtl/mvu_pwl.sv",
      "rtl/mvu_reduce.sv",
      "rtl/mvu_regfile.sv",
      "rtl/mvu_regport.sv",
      "rtl/mvu_reset_gate.sv",
      "rtl/mvu_reset_sync.sv",
      "rtl/mvu_rf_64x64.sv",
      "rtl/mvu_scale_buffer.sv",
      "rtl/mvu_sequencer.sv",
      "rtl/mvu_sram_128x64.sv",
      "rtl/mvu_sync.sv",
      "rtl/mvu_top.sv",
      "rtl/mvu_vector_buffer.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/mvu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=column_split",
      "+test=largest",
      "+test=backpressure +seed=5",
      "+test=core_reset",
      "+test=reg_reset +seed=7",
      "+test=registers",
      "+test=sequences +seed=9",
      "+test=loads_errors",
      "+test=streams +seed=11",
      "+test=reset_after_load"
    ],
    "seconds": 4,
    "defines": [
      "MVU_NO_ASSERTIONS"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mvu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvu_tile/config.mk",
    "sdc": [
      "flow/mvu_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lstm_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
