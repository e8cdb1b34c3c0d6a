{
  "top": "mel_top",
  "files": [
    "rtl/mel_clock_gate.sv",
    "rtl/mel_way_ram.sv",
    "rtl/mel_fab_if.sv",
    "rtl/mel_tx_compress.sv",
    "rtl/mel_tx_pack.sv",
    "rtl/mel_rx_store.sv",
    "rtl/mel_rx_decode.sv",
    "rtl/mel_slice_regs.sv",
    "rtl/mel_slice.sv",
    "rtl/mel_sync.sv",
    "rtl/mel_tx_arb.sv",
    "rtl/mel_rx_bcast.sv",
    "rtl/mel_ring_node.sv",
    "rtl/mel_cfg_bus.sv",
    "rtl/mel_reset_ctrl.sv",
    "rtl/mel_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mel_tb",
    "files": [
      "tb/mel_tb_pkg.sv",
      "tb/mel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=b2b +seed=2",
      "+test=burst +seed=3",
      "+test=replay +seed=7",
      "+test=reset_mid +seed=5",
      "+test=reset_min +seed=6",
      "+test=crossing +seed=7",
      "+test=regs +seed=8",
      "+test=errors +seed=9 +case=store_bound_runs",
      "+test=vectors +seed=10 +case=store_bound_sender",
      "+test=random +seed=11",
      "+test=random_resets +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mel_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "mel_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_hf_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
