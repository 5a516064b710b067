{
  "top": "simeulue_cse",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_clock_mux.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_state_sram.sv",
    "rtl/cse_template_sram.sv",
    "rtl/cse_secded_enc.sv",
    "rtl/cse_secded_dec.sv",
    "rtl/cse_merge_unit.sv",
    "rtl/cse_bank.sv",
    "rtl/cse_spine_station.sv",
    "rtl/cse_west_port.sv",
    "rtl/cse_rid_decoder.sv",
    "rtl/cse_template_store.sv",
    "rtl/cse_pf_regs.sv",
    "rtl/cse_issue.sv",
    "rtl/cse_side_effect.sv",
    "rtl/cse_completion.sv",
    "rtl/cse_apb.sv",
    "rtl/cse_cdc_handshake.sv",
    "rtl/cse_apb_regs.sv",
    "rtl/simeulue_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "simeulue_cse_tb",
    "files": [
      "tb/cse_tb_pkg.sv",
      "tb/simeulue_cse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=reset_core",
      "+test=reset_apb",
      "+test=latency",
      "+test=workload",
      "+test=hazard",
      "+test=ecc",
      "+test=flr",
      "+test=apb",
      "+test=backpressure",
      "+test=init",
      "+test=decode",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/simeulue_cse/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express I/O Virtualization Explained"
    ]
  }
}