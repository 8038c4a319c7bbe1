{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc.sv",
    "rtl/rmsc_ahb_regs.sv",
    "rtl/rmsc_axi_port.sv",
    "rtl/rmsc_axi_rd.sv",
    "rtl/rmsc_best.sv",
    "rtl/rmsc_cdc_config.sv",
    "rtl/rmsc_cdc_status.sv",
    "rtl/rmsc_cdc_vector.sv",
    "rtl/rmsc_exp2.sv",
    "rtl/rmsc_icg.sv",
    "rtl/rmsc_infill.sv",
    "rtl/rmsc_log2.sv",
    "rtl/rmsc_matcher.sv",
    "rtl/rmsc_merge.sv",
    "rtl/rmsc_pix_in.sv",
    "rtl/rmsc_ratio_trk.sv",
    "rtl/rmsc_remosaic.sv",
    "rtl/rmsc_reset_sync.sv",
    "rtl/rmsc_sram_256x32.sv",
    "rtl/rmsc_sram_256x64.sv",
    "rtl/rmsc_stripe_buf.sv",
    "rtl/rmsc_sync.sv",
    "rtl/rmsc_vec_mem.sv",
    "rtl/rmsc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=frames",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=ahb_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers",
      "+test=limits",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sites_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
