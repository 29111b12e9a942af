{
  "top": "pg_chip",
  "files": [
    "rtl/pg_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.6666,
      "target_ns": 6.6666
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pg_chip_tb",
    "files": [
      "tb/pg_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +verilator+error+limit+10000",
      "+test=workload +verilator+error+limit+10000",
      "+test=tails +verilator+error+limit+10000",
      "+test=burst +verilator+error+limit+10000",
      "+test=trigger +verilator+error+limit+10000",
      "+test=bist +verilator+error+limit+10000",
      "+test=resets +verilator+error+limit+10000",
      "+test=header +verilator+error+limit+10000",
      "+test=underrun +verilator+error+limit+10000",
      "+test=restart_slow +verilator+error+limit+10000",
      "+test=overflow +verilator+error+limit+10000",
      "+test=overflow_queue +verilator+error+limit+10000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pg_chip_func.sdc"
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
