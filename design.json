{
  "top": "nqe",
  "files": [
    "rtl/nqe_arbiter.sv",
    "rtl/nqe_axi_write.sv",
    "rtl/nqe_clock_gate.sv",
    "rtl/nqe_completion_in.sv",
    "rtl/nqe_doorbell.sv",
    "rtl/nqe_fetch.sv",
    "rtl/nqe_fetch_buffer.sv",
    "rtl/nqe_interrupts.sv",
    "rtl/nqe_post.sv",
    "rtl/nqe_queue_pointers.sv",
    "rtl/nqe_registers.sv",
    "rtl/nqe_reset_tree.sv",
    "rtl/nqe_ring_crossing.sv",
    "rtl/nqe_ring_node.sv",
    "rtl/nqe_sram_coalescing.sv",
    "rtl/nqe_sram_fetch_buffer.sv",
    "rtl/nqe_sram_queue_context.sv",
    "rtl/nqe_sram_staging.sv",
    "rtl/nqe_sram_tag_context.sv",
    "rtl/nqe_sram_tag_table.sv",
    "rtl/nqe_sync.sv",
    "rtl/nqe_tags.sv",
    "rtl/nqe_validate.sv",
    "rtl/nqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nqe_tb",
    "files": [
      "tb/nqe_tb_pkg.sv",
      "tb/nqe_reference_model.sv",
      "tb/nqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,tag_wrap +seed=2,13",
      "+test=reset +seed=3",
      "+test=cqfull +seed=4",
      "+test=errors +seed=5",
      "+test=interrupts +seed=6",
      "+test=ring +seed=7",
      "+test=arbitration +seed=8",
      "+test=queues +seed=9",
      "+test=protocol +seed=10",
      "+test=random +seed=11",
      "+test=cq_busy,sq_busy +seed=12,14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nqe_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nqe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmd_cycles_per_command",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
