{
  "top": "fdb_top",
  "files": [
    "build/eco/rtl/fdb_pkg.sv",
    "build/eco/rtl/fdb_code_pkg.sv",
    "build/eco/rtl/fdb_spine_pkg.sv",
    "build/eco/rtl/fdb_clock_gate.sv",
    "build/eco/rtl/fdb_ecc_check.sv",
    "build/eco/rtl/fdb_ecc_decode.sv",
    "build/eco/rtl/fdb_hash.sv",
    "build/eco/rtl/fdb_mgmt_core.sv",
    "build/eco/rtl/fdb_mgmt_port.sv",
    "build/eco/rtl/fdb_reset_sync.sv",
    "build/eco/rtl/fdb_spine.sv",
    "build/eco/rtl/fdb_spine_check.sv",
    "build/eco/rtl/fdb_spine_command.sv",
    "build/eco/rtl/fdb_spine_counter.sv",
    "build/eco/rtl/fdb_spine_grant.sv",
    "build/eco/rtl/fdb_spine_hash.sv",
    "build/eco/rtl/fdb_spine_intake.sv",
    "build/eco/rtl/fdb_spine_reset.sv",
    "build/eco/rtl/fdb_spine_status.sv",
    "build/eco/rtl/fdb_sram_dest.sv",
    "build/eco/rtl/fdb_sram_key.sv",
    "build/eco/rtl/fdb_sync.sv",
    "build/eco/rtl/fdb_table.sv",
    "build/eco/rtl/fdb_table_bucket.sv",
    "build/eco/rtl/fdb_table_decide.sv",
    "build/eco/rtl/fdb_table_merge.sv",
    "build/eco/rtl/fdb_table_queue.sv",
    "build/eco/rtl/fdb_top.sv"
  ],
  "inc": [
    "build/eco/tb"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "clk_mgmt",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdb_tb",
    "files": [
      "build/eco/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/tb/fdb_tb_pkg.sv",
      "build/eco/tb/fdb_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.800",
      "+test=learn_latency +then=survivors +period_ns=0.800",
      "+test=registers +then=occupancy +period_ns=0.800",
      "+test=learning +period_ns=0.800",
      "+test=capacity +period_ns=0.800",
      "+test=errors +then=recovery_window +period_ns=0.800",
      "+test=resets +then=reset_rule +period_ns=0.800",
      "+test=model_cases +period_ns=0.800",
      "+test=mix +period_ns=0.800",
      "+test=placement +period_ns=0.800",
      "+test=codes +period_ns=0.800",
      "+test=plants +period_ns=0.800"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/fdb_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fdb_table"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fdb_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}