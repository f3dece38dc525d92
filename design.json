{
  "top": "dingo_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_tag_ram.sv",
    "rtl/l1d_ecc_check.sv",
    "rtl/l1d_ecc_encode.sv",
    "rtl/l1d_ecc_correct.sv",
    "rtl/l1d_tag_array.sv",
    "rtl/l1d_way_select.sv",
    "rtl/l1d_version_store.sv",
    "rtl/l1d_replace.sv",
    "rtl/l1d_data_array.sv",
    "rtl/l1d_bank_in.sv",
    "rtl/l1d_bank_out.sv",
    "rtl/l1d_bank_ctl.sv",
    "rtl/l1d_bank.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_cdc_handshake.sv",
    "rtl/l1d_csr.sv",
    "rtl/l1d_rsp_queue.sv",
    "rtl/l1d_lsu_port.sv",
    "rtl/l1d_arbiter.sv",
    "rtl/l1d_xbar.sv",
    "rtl/l1d_request_stage.sv",
    "rtl/l1d_l2_if.sv",
    "rtl/l1d_rsp_mux.sv",
    "rtl/l1d_sig_hash.sv",
    "rtl/l1d_conflict.sv",
    "rtl/l1d_gang_ctl.sv",
    "rtl/dingo_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dingo_l1d_tb",
    "files": [
      "tb/dingo_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=stage",
      "+test=version",
      "+test=l2",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_ref.py",
  "macros": [
    "l1d_bank",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dingo_l1d/config.mk",
    "sdc": [
      "constraints/dingo_l1d.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": 86.4
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCIN-Cache: Fast Speculative Versioning in Multithreaded Cores, section 2.1"
    ]
  }
}
