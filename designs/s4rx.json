{
  "top": "s4rx",
  "files": [
    "rtl/s4rx.v",
    "rtl/s4rx_port_band.v",
    "rtl/s4rx_ahb_slave.v",
    "rtl/s4rx_core_access.v",
    "rtl/s4rx_stats.v",
    "rtl/s4rx_event_fifo.v",
    "rtl/s4rx_sync.v",
    "rtl/s4rx_reset_sync.v",
    "rtl/s4rx_port.v",
    "rtl/s4rx_packet_path.v",
    "rtl/s4rx_input.v",
    "rtl/s4rx_alloc.v",
    "rtl/s4rx_link.v",
    "rtl/s4rx_pagebuf.v",
    "rtl/s4rx_cq.v",
    "rtl/s4rx_reader.v",
    "rtl/s4rx_port_regs.v",
    "rtl/s4rx_fifo_status.v",
    "rtl/s4rx_events.v",
    "rtl/s4rx_sram_2p.v",
    "rtl/s4rx_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "s4rx_tb",
    "files": [
      "tb/s4rx_model.sv",
      "tb/s4rx_probes.sv",
      "tb/s4rx_ahb_master.sv",
      "tb/s4rx_phy_source.sv",
      "tb/s4rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_packets",
      "+test=idle",
      "+test=errors,single_reuse",
      "+test=overflow",
      "+test=backpressure",
      "+test=config",
      "+test=stats",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_random +seed=1",
      "+test=idle_wake"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/s4rx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "s4rx_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/s4rx/config.mk",
    "sdc": [
      "constraints/s4rx/func.sdc"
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
