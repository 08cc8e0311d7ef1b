{
  "top": "rtr_port",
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
      "port": "rx_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "tx_clk",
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "rtl/top/pornic_rtr.sv",
      "rtl/top/rtr_alloc.sv",
      "rtl/top/rtr_cfg.sv",
      "rtl/top/rtr_nic.sv",
      "rtl/top/rtr_nic_credit.sv",
      "rtl/top/rtr_nic_desc.sv",
      "rtl/top/rtr_nic_eject.sv",
      "rtl/top/rtr_nic_inject.sv",
      "rtl/top/rtr_xbar_slice.sv",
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
    "timescale": "1ps/1ps",
    "instance": "dut.u_port_xp"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_port/config.mk",
    "sdc": [
      "constraints/rtr_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}