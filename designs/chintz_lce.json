{
  "top": "chintz_lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_icg.sv",
    "rtl/lce_dict_ram.sv",
    "rtl/lce_dict_lane.sv",
    "rtl/lce_bdi_enc.sv",
    "rtl/lce_dict_enc.sv",
    "rtl/lce_tx_frame.sv",
    "rtl/lce_slice_tx.sv",
    "rtl/lce_bdi_dec.sv",
    "rtl/lce_dict_dec.sv",
    "rtl/lce_slice_rx.sv",
    "rtl/lce_slice.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_mesh_ingress.sv",
    "rtl/lce_xbar_tx.sv",
    "rtl/lce_packer.sv",
    "rtl/lce_transmit.sv",
    "rtl/lce_unpacker.sv",
    "rtl/lce_xbar_rx.sv",
    "rtl/lce_mesh_egress.sv",
    "rtl/lce_receive.sv",
    "rtl/lce_chan_station.sv",
    "rtl/lce_regs.sv",
    "rtl/lce_control.sv",
    "rtl/chintz_lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_tb_pkg.sv",
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=encodings,collisions",
      "+test=rates",
      "+test=flush,enables",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=cut_write",
      "+test=far_end",
      "+test=registers",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "lce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/chintz_lce_func.sdc"
    ]
  },
  "goal": {
    "figure": "tx_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploring the end-to-end compression to optimize the power-performance tradeoff in NoC-based multicores, chapter 3"
    ]
  }
}
