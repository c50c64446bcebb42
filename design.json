{
  "top": "majorca_spe",
  "files": [
    "rtl/spe_pkg.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_sync.sv",
    "rtl/spe_reset_sync.sv",
    "rtl/spe_sram_256x64.sv",
    "rtl/spe_sram_64x256.sv",
    "rtl/spe_rf_64x64.sv",
    "rtl/spe_coef_intake.sv",
    "rtl/spe_cand_select.sv",
    "rtl/spe_coef_bank.sv",
    "rtl/spe_basis_rom.sv",
    "rtl/spe_basis_column.sv",
    "rtl/spe_basis_quad.sv",
    "rtl/spe_mac_array.sv",
    "rtl/spe_template_gen.sv",
    "rtl/spe_template_store.sv",
    "rtl/spe_walk_ctrl.sv",
    "rtl/spe_hyp_lanes.sv",
    "rtl/spe_cost_tree.sv",
    "rtl/spe_run_min.sv",
    "rtl/spe_hyp_engine.sv",
    "rtl/spe_nbr_fetch.sv",
    "rtl/spe_sign_out.sv",
    "rtl/spe_ring_node.sv",
    "rtl/spe_metal_revision.sv",
    "rtl/spe_reg_file.sv",
    "rtl/spe_reg_ring.sv",
    "rtl/majorca_spe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "majorca_spe_tb",
    "files": [
      "tb/ring_node_model.sv",
      "tb/majorca_spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=shapes +seed=3",
      "+test=review",
      "+test=margins",
      "+test=counters,error_order +seed=7",
      "+test=latency,admission",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=ring +seed=6",
      "+test=west_lead,latency_paced,reset_edges +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/majorca_spe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
