{
  "top": "skua_rs",
  "files": [
    "build/eco/src/rtl/common/skua_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/regfile_64x64_2clk.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_256x128.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/bank/bank_compare.sv",
    "build/eco/src/rtl/bank/bank_lookup_queue.sv",
    "build/eco/src/rtl/bank/bank_put.sv",
    "build/eco/src/rtl/bank/bank_registers.sv",
    "build/eco/src/rtl/bank/bank_result.sv",
    "build/eco/src/rtl/bank/bank_way_parity.sv",
    "build/eco/src/rtl/bank/filter_bank.sv",
    "build/eco/src/rtl/top/agent_head_router.sv",
    "build/eco/src/rtl/top/agent_staging_buffer.sv",
    "build/eco/src/rtl/top/agent_to_ring_queue.sv",
    "build/eco/src/rtl/top/home_dispatch.sv",
    "build/eco/src/rtl/top/injection_control.sv",
    "build/eco/src/rtl/top/injection_point.sv",
    "build/eco/src/rtl/top/local_result_arbiter.sv",
    "build/eco/src/rtl/top/queue_parity.sv",
    "build/eco/src/rtl/top/queue_pointer.sv",
    "build/eco/src/rtl/top/queue_reset_handshake.sv",
    "build/eco/src/rtl/top/register_block.sv",
    "build/eco/src/rtl/top/register_port.sv",
    "build/eco/src/rtl/top/reset_control.sv",
    "build/eco/src/rtl/top/result_buffer.sv",
    "build/eco/src/rtl/top/ring_bus.sv",
    "build/eco/src/rtl/top/ring_to_agent_queue.sv",
    "build/eco/src/rtl/top/skua_rs.sv",
    "build/eco/src/rtl/top/stop_identity.sv"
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
      "build/eco/src/models/fakeram_256x128.v",
      "build/eco/src/models/fakeregfile_64x64.v",
      "build/eco/src/tb/skua_tb_pkg.sv",
      "build/eco/src/tb/tb_random.sv",
      "build/eco/src/tb/directory_model.sv",
      "build/eco/src/tb/stop_scoreboard.sv",
      "build/eco/src/tb/ring_environment.sv",
      "build/eco/src/tb/core_agent.sv",
      "build/eco/src/tb/skua_rs_tb.sv"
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
      "+test=burst",
      "+test=starvation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/directory_model.sv",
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
