{
  "top": "pornic_rtr",
  "files": [
    "rtl/common/rtr_pkg.sv",
    "rtl/common/rtr_async_fifo.sv",
    "rtl/common/rtr_clk_gate.sv",
    "rtl/common/rtr_clk_mux.sv",
    "rtl/common/rtr_rst_sync.sv",
    "rtl/common/rtr_sram_128x64.sv",
    "rtl/common/rtr_sram_256x32.sv",
    "rtl/common/rtr_sram_64x64.sv",
    "rtl/common/rtr_sync.sv",
    "rtl/port/rtr_in_credit.sv",
    "rtl/port/rtr_in_request.sv",
    "rtl/port/rtr_input.sv",
    "rtl/port/rtr_output.sv",
    "rtl/port/rtr_port.sv",
    "rtl/port/rtr_predictor.sv",
    "rtl/port/rtr_route.sv",
    "rtl/port/rtr_rx_check.sv",
    "rtl/port/rtr_vc_buffer.sv",
    "rtl/port/rtr_vc_descriptors.sv",
    "rtl/port/rtr_veto.sv",
    "rtl/top/pornic_rtr.sv",
    "rtl/top/rtr_alloc.sv",
    "rtl/top/rtr_cfg.sv",
    "rtl/top/rtr_nic.sv",
    "rtl/top/rtr_nic_credit.sv",
    "rtl/top/rtr_nic_desc.sv",
    "rtl/top/rtr_nic_eject.sv",
    "rtl/top/rtr_nic_inject.sv",
    "rtl/top/rtr_xbar_slice.sv",
    "rtl/macros/AO22x2_ASAP7_75t_R.sv",
    "rtl/macros/DFFASRHQNx1_ASAP7_75t_R.sv",
    "rtl/macros/DFFHQNx1_ASAP7_75t_R.sv",
    "rtl/macros/ICGx1_ASAP7_75t_R.sv",
    "rtl/macros/INVx2_ASAP7_75t_R.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "xp_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "xn_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "yp_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "yn_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "zp_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "zn_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "wp_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "wn_rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "xp_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "xn_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "yp_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "yn_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "zp_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "zn_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "wp_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "wn_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "xp_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xp_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xn_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xn_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "yp_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "yp_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "yn_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "yn_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "zp_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "zp_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "zn_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "zn_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wp_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wp_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wn_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wn_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "tb/rtr_ref_pkg.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_tb.sv",
      "tb/rtr_tb_clock.sv",
      "tb/rtr_tb_link.sv",
      "tb/rtr_tb_nic.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=predict",
      "+test=crc",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=credits",
      "+test=nic_class",
      "+test=config",
      "+test=ppm",
      "+test=random +seed=3",
      "+test=kill_order,resync_kill,exchange_keep,predict_pair"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "rtr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pornic_rtr/config.mk",
    "sdc": [
      "constraints/pornic_rtr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}