{
  "top": "fec_seq",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_seq_control.sv",
    "rtl/fec_seq_address_sc.sv",
    "rtl/fec_seq_address_of.sv",
    "rtl/fec_seq_address_ci.sv",
    "rtl/fec_seq_crossbar.sv",
    "rtl/fec_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dunlin_fec_tb",
    "files": [
      "rtl/fec_sram_256x128.sv",
      "rtl/fec_subencoder.sv",
      "rtl/fec_slice.sv",
      "rtl/fec_top_reset.sv",
      "rtl/fec_top_input.sv",
      "rtl/fec_top_config.sv",
      "rtl/fec_top_fifo.sv",
      "rtl/fec_top_sync.sv",
      "rtl/fec_top_row.sv",
      "rtl/fec_top_output.sv",
      "rtl/fec_top_status.sv",
      "rtl/fec_top_pass.sv",
      "rtl/dunlin_fec.sv",
      "tb/dunlin_fec_tb.sv"
    ],
    "instance": "dut.u_seq",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady_ci",
      "+test=steady_of",
      "+test=mode_pairs",
      "+test=packets",
      "+test=underflow",
      "+test=sof_error",
      "+test=reset_mid",
      "+test=reset_idle",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dunlin_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_seq/config.mk",
    "sdc": [
      "constraints/fec_seq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
