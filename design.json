{
  "top": "dme",
  "files": [
    "rtl/dme_pkg.sv",
    "rtl/dme_sync.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_sram_256x128.sv",
    "rtl/dme_sram_256x32.sv",
    "rtl/dme_sram_256x64.sv",
    "rtl/dme_hash.sv",
    "rtl/dme_ring.sv",
    "rtl/dme_window_buffer.sv",
    "rtl/dme_bucket_arbiter.sv",
    "rtl/dme_bucket_crossbar.sv",
    "rtl/dme_lookup.sv",
    "rtl/dme_ref_arbiter.sv",
    "rtl/dme_ref_crossbar.sv",
    "rtl/dme_compare.sv",
    "rtl/dme_extension.sv",
    "rtl/dme_selector.sv",
    "rtl/dme_encoder_core.sv",
    "rtl/dme_literal_buffer.sv",
    "rtl/dme_encoder.sv",
    "rtl/dme_packer.sv",
    "rtl/dme_out_fifo.sv",
    "rtl/dme_loader.sv",
    "rtl/dme_reg_front.sv",
    "rtl/dme_regfile.sv",
    "rtl/dme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dme_tb",
    "files": [
      "tb/dme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=extended16,copy_ends +seed=4",
      "+test=gaps +seed=1",
      "+test=limits,gaps +seed=2",
      "+test=incompressible,short_held",
      "+test=full_reference,noref",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=deferred_copy,window_end",
      "+test=target_boundary",
      "+test=register_reset +seed=5",
      "+test=first_access +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "target_cycles_at_4_positions",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
