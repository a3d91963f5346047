{
  "top": "read_splitter",
  "files": [
    "rtl/rs_pkg.sv",
    "rtl/read_splitter.sv",
    "rtl/rs_bank.sv",
    "rtl/rs_clock_gate.sv",
    "rtl/rs_control.sv",
    "rtl/rs_desc_intake.sv",
    "rtl/rs_fifo.sv",
    "rtl/rs_lane_fifo.sv",
    "rtl/rs_open_reads.sv",
    "rtl/rs_order_queue.sv",
    "rtl/rs_receive.sv",
    "rtl/rs_receiver.sv",
    "rtl/rs_ref_prescaler.sv",
    "rtl/rs_regfile_128x64.sv",
    "rtl/rs_regfile_64x64.sv",
    "rtl/rs_release.sv",
    "rtl/rs_requester.sv",
    "rtl/rs_reset_sync.sv",
    "rtl/rs_rotation_store.sv",
    "rtl/rs_rr_pick.sv",
    "rtl/rs_skid.sv",
    "rtl/rs_splitter.sv",
    "rtl/rs_sram_256x128.sv",
    "rtl/rs_status.sv",
    "rtl/rs_store.sv",
    "rtl/rs_sync.sv",
    "rtl/rs_tag_alloc.sv",
    "rtl/rs_tag_state.sv",
    "rtl/rs_timeout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "read_splitter_tb",
    "files": [
      "tb/rs_bench_pkg.sv",
      "tb/rs_host_port.sv",
      "tb/read_splitter_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 47,
    "plusargs": [
      "+test=workload",
      "+test=small_reads",
      "+test=alignment",
      "+test=alignment +seed=2",
      "+test=errors +ref_period_ns=1",
      "+test=errors +ref_period_ns=1 +seed=2",
      "+test=timeout +ref_period_ns=1",
      "+test=timeout +ref_period_ns=1 +seed=2",
      "+test=backpressure",
      "+test=config",
      "+test=reset +ref_period_ns=0.25",
      "+test=holdoff +ref_period_ns=0.1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
