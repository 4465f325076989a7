{
  "top": "lce_slice",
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
    "rtl/lce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lce_tb",
    "files": [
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
      "rtl/chintz_lce.sv",
      "tb/lce_tb_pkg.sv",
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=encodings",
      "+test=collisions",
      "+test=flush",
      "+test=enables",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=far_end",
      "+test=registers",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model/engine.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lce_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploring the end-to-end compression to optimize the power-performance tradeoff in NoC-based multicores, chapter 3"
    ]
  }
}
