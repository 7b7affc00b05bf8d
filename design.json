{
  "top": "afbin",
  "files": [
    "rtl/afbin_pkg.sv",
    "rtl/afbin.sv",
    "rtl/afbin_adm.sv",
    "rtl/afbin_blw.sv",
    "rtl/afbin_dft.sv",
    "rtl/afbin_edge_product.sv",
    "rtl/afbin_fp_add.sv",
    "rtl/afbin_fp_cmp.sv",
    "rtl/afbin_fp_fix.sv",
    "rtl/afbin_fp_mul.sv",
    "rtl/afbin_fp_rcp.sv",
    "rtl/afbin_icg.sv",
    "rtl/afbin_icg_ram.sv",
    "rtl/afbin_ifq.sv",
    "rtl/afbin_lane.sv",
    "rtl/afbin_out.sv",
    "rtl/afbin_ram_fifo.sv",
    "rtl/afbin_ram_headtail.sv",
    "rtl/afbin_ram_pool.sv",
    "rtl/afbin_ram_record.sv",
    "rtl/afbin_ram_table.sv",
    "rtl/afbin_rec.sv",
    "rtl/afbin_regs.sv",
    "rtl/afbin_regs_apb.sv",
    "rtl/afbin_regs_core.sv",
    "rtl/afbin_rel.sv",
    "rtl/afbin_rel_queue.sv",
    "rtl/afbin_rep.sv",
    "rtl/afbin_rst.sv",
    "rtl/afbin_sync.sv",
    "rtl/afbin_walk.sv",
    "rtl/afbin_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afbin_tb",
    "files": [
      "tb/afbin_tb_pkg.sv",
      "tb/afbin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dr01",
      "+test=dr02_dr03",
      "+test=dr08",
      "+test=append_same_bin",
      "+test=record_full",
      "+test=pool_short +stall_long=1 +seed=25",
      "+test=commit +stall=10 +seed=21",
      "+test=random +stall=30 +seed=22",
      "+test=flush +stall=10 +seed=23",
      "+test=resets +stall=20 +seed=24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afbin_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/afbin.sdc"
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
