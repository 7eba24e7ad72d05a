rtl/common/skua_pkg.sv
rtl/common/clock_gate.sv
rtl/common/regfile_64x64_2clk.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sync_2ff.sv
rtl/bank/bank_compare.sv
rtl/bank/bank_lookup_queue.sv
rtl/bank/bank_put.sv
rtl/bank/bank_registers.sv
rtl/bank/bank_result.sv
rtl/bank/bank_way_parity.sv
rtl/bank/filter_bank.sv
rtl/top/agent_head_router.sv
rtl/top/agent_staging_buffer.sv
rtl/top/agent_to_ring_queue.sv
rtl/top/home_dispatch.sv
rtl/top/injection_control.sv
rtl/top/injection_point.sv
rtl/top/local_result_arbiter.sv
rtl/top/queue_parity.sv
rtl/top/queue_pointer.sv
rtl/top/queue_reset_handshake.sv
rtl/top/register_block.sv
rtl/top/register_port.sv
rtl/top/reset_control.sv
rtl/top/result_buffer.sv
rtl/top/ring_bus.sv
rtl/top/ring_to_agent_queue.sv
rtl/top/skua_rs.sv
rtl/top/stop_identity.sv
models/fakeram_256x128.v
models/fakeregfile_64x64.v
models/cells/ICGx2_ASAP7_75t_L.v
tb/skua_tb_pkg.sv
tb/tb_random.sv
tb/directory_model.sv
tb/stop_scoreboard.sv
tb/ring_environment.sv
tb/core_agent.sv
tb/skua_rs_tb.sv
