{
  "top": "alcor_dstx",
  "files": [
    "rtl/dstx_sync.sv",
    "rtl/dstx_reset_sync.sv",
    "rtl/dstx_clock_gate.sv",
    "rtl/dstx_clock_mux.sv",
    "rtl/dstx_sram_256x34.sv",
    "rtl/dstx_sram_256x128.sv",
    "rtl/dstx_clock_ctrl.sv",
    "rtl/dstx_ctl_resets.sv",
    "rtl/dstx_ctl_pass_register.sv",
    "rtl/dstx_pass_bus.sv",
    "rtl/dstx_frame_in.sv",
    "rtl/dstx_frame_buffer.sv",
    "rtl/dstx_aes_sbox.sv",
    "rtl/dstx_aes_core.sv",
    "rtl/dstx_ghash.sv",
    "rtl/dstx_crc8.sv",
    "rtl/dstx_crc32_64.sv",
    "rtl/dstx_gcm_ctrl.sv",
    "rtl/dstx_framer_sched.sv",
    "rtl/dstx_framer_read.sv",
    "rtl/dstx_framer_build.sv",
    "rtl/dstx_framer_pack.sv",
    "rtl/dstx_framer_out.sv",
    "rtl/dstx_framer.sv",
    "rtl/dstx_assoc_table.sv",
    "rtl/dstx_key_load.sv",
    "rtl/dstx_cmd_cdc_core.sv",
    "rtl/dstx_counters.sv",
    "rtl/dstx_event_sync.sv",
    "rtl/dstx_pn_event_sync.sv",
    "rtl/dstx_ahb_regs.sv",
    "rtl/dstx_cmd_cdc_ahb.sv",
    "rtl/dstx_pcs_enc.sv",
    "rtl/dstx_scrambler.sv",
    "rtl/dstx_rs_enc.sv",
    "rtl/dstx_rate_loop.sv",
    "rtl/dstx_gearbox.sv",
    "rtl/dstx_tx_fifo.sv",
    "rtl/dstx_line_out.sv",
    "rtl/dstx_line_path.sv",
    "rtl/alcor_dstx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "clk_line", "period_ns": 6.2062, "target_ns": 6.2062},
    {"port": "clk_ahb", "period_ns": 1.33334, "target_ns": 1.33334}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_line_n", "active": "low", "sync": false},
    {"port": "rst_ahb_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "alcor_dstx_tb",
    "files": [
      "tb/dstx_tb_crypto_pkg.sv",
      "tb/dstx_tb_line_pkg.sv",
      "tb/dstx_tb_rx_pkg.sv",
      "tb/dstx_tb_sb_pkg.sv",
      "tb/alcor_dstx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=kat",
      "+test=random +seed=1",
      "+test=drops",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_line",
      "+test=reset_ahb",
      "+test=reset_min",
      "+test=underrun_trace",
      "+test=fec_off",
      "+test=kat +ahb_period_ns=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": [
    "model/ref/__init__.py",
    "model/ref/crypto.py",
    "model/ref/framer.py",
    "model/ref/pcs.py",
    "model/ref/rs.py"
  ],
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "NIST SP 800-38D, Galois/Counter Mode",
      "IEEE 802.1AE, MAC Security",
      "IEEE 802.3, clauses 49 and 76 (64B/66B and 10G-EPON)"
    ]
  }
}
