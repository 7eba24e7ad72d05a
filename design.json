{
  "top": "skua_rs",
  "files": [
    "rtl/common/skua_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_64x64_2clk.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bank/bank_compare.sv",
    "rtl/bank/bank_lookup_queue.sv",
    "rtl/bank/bank_put.sv",
    "rtl/bank/bank_registers.sv",
    "rtl/bank/bank_result.sv",
    "rtl/bank/bank_way_parity.sv",
    "rtl/bank/filter_bank.sv",
    "rtl/top/agent_head_router.sv",
    "rtl/top/agent_staging_buffer.sv",
    "rtl/top/agent_to_ring_queue.sv",
    "rtl/top/home_dispatch.sv",
    "rtl/top/injection_control.sv",
    "rtl/top/injection_point.sv",
    "rtl/top/local_result_arbiter.sv",
    "rtl/top/queue_parity.sv",
    "rtl/top/queue_pointer.sv",
    "rtl/top/queue_reset_handshake.sv",
    "rtl/top/register_block.sv",
    "rtl/top/register_port.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/result_buffer.sv",
    "rtl/top/ring_bus.sv",
    "rtl/top/ring_to_agent_queue.sv",
    "rtl/top/skua_rs.sv",
    "rtl/top/stop_identity.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_agent",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_agent_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skua_rs_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeregfile_64x64.v",
      "tb/skua_tb_pkg.sv",
      "tb/tb_random.sv",
      "tb/directory_model.sv",
      "tb/stop_scoreboard.sv",
      "tb/ring_environment.sv",
      "tb/core_agent.sv",
      "tb/skua_rs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_ring",
      "+test=reset_agent",
      "+test=reset_reg",
      "+test=flood",
      "+test=full_sets",
      "+test=local",
      "+test=backpressure",
      "+test=registers",
      "+test=full_sets +seed=2",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/directory_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "filter_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skua_rs/config.tcl",
    "sdc": [
      "constraints/skua_rs.func.sdc",
      "constraints/skua_rs.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
