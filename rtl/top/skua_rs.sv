module skua_rs
  import skua_pkg::*;
(
  input  logic               clk_ring,
  input  logic               clk_agent,
  input  logic               clk_reg,
  input  logic               rst_ring_n,
  input  logic               rst_agent_n,
  input  logic               rst_reg_n,
  input  logic [4:0]         ring_stop_id,

  input  logic               ring_cw_in_valid,
  input  logic               ring_cw_in_reserved,
  input  logic [4:0]         ring_cw_in_owner,
  input  logic [111:0]       ring_cw_in_flit,
  output logic               ring_ccw_out_valid,
  output logic               ring_ccw_out_reserved,
  output logic [4:0]         ring_ccw_out_owner,
  output logic [111:0]       ring_ccw_out_flit,
  input  logic               ring_ccw_in_valid,
  input  logic               ring_ccw_in_reserved,
  input  logic [4:0]         ring_ccw_in_owner,
  input  logic [111:0]       ring_ccw_in_flit,
  output logic               ring_cw_out_valid,
  output logic               ring_cw_out_reserved,
  output logic [4:0]         ring_cw_out_owner,
  output logic [111:0]       ring_cw_out_flit,

  input  logic               agent_in_valid,
  output logic               agent_in_ready,
  input  logic [111:0]       agent_in_flit,
  output logic               agent_out_valid,
  input  logic               agent_out_ready,
  output logic [111:0]       agent_out_flit,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  input  logic               scan_en,
  input  logic [5:0]         scan_in,
  output logic [5:0]         scan_out
);

  // resets
  logic ring_rst_n;
  logic agent_ring_rst_n;
  logic agent_rst_n;
  logic reg_rst_n;
  logic reg_ring_rst_n;
  logic ring_reg_rst_n;
  logic bank_rst_n;

  reset_control u_reset_control (
    .clk_ring(clk_ring),
    .clk_agent(clk_agent),
    .clk_reg(clk_reg),
    .rst_ring_n(rst_ring_n),
    .rst_agent_n(rst_agent_n),
    .rst_reg_n(rst_reg_n),
    .ring_rst_n(ring_rst_n),
    .agent_ring_rst_n(agent_ring_rst_n),
    .agent_rst_n(agent_rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_ring_rst_n(reg_ring_rst_n),
    .ring_reg_rst_n(ring_reg_rst_n)
  );

  always_ff @(posedge clk_ring) begin
    bank_rst_n <= ring_rst_n;
  end

  // stop number
  logic [STOP_W-1:0] own_id;
  logic [STOPS-1:0]  own_mask;
  logic [STOPS-1:0]  clockwise_mask;

  stop_identity u_stop_identity (
    .clk(clk_ring),
    .ring_stop_id(ring_stop_id),
    .own_id(own_id),
    .own_mask(own_mask),
    .clockwise_mask(clockwise_mask)
  );

  // bank ports
  logic [3:0][1:0]        lookup_valid;
  logic [3:0][REQ_W-1:0]  lookup_request0;
  logic [3:0][REQ_W-1:0]  lookup_request1;
  logic [3:0]             lookup_credit;
  logic [3:0]             result_cw_valid;
  logic [3:0][FLIT_W-1:0] result_cw_flit;
  logic [3:0]             result_cw_credit;
  logic [3:0]             result_ccw_valid;
  logic [3:0][FLIT_W-1:0] result_ccw_flit;
  logic [3:0]             result_ccw_credit;
  logic [3:0]             result_local_valid;
  logic [3:0][DEST_LSB-1:0] result_local_flit;
  logic [3:0]             result_local_credit;
  logic [3:0]             csr_req;
  logic                   csr_write;
  logic [3:0]             csr_addr;
  logic [31:0]            csr_wdata;
  logic [3:0]             csr_ack;
  logic [3:0][31:0]       csr_rdata;
  logic [3:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;

  // scan chains pass banks 0 to 3 in turn and are stitched after synthesis
  assign scan_out = '0;

  filter_bank u_bank0 (
    .clk_ring(clk_ring),
    .rst_n(bank_rst_n),
    .stop_id(own_id),
    .lookup_valid(lookup_valid[0]),
    .lookup_req0(lookup_request0[0]),
    .lookup_req1(lookup_request1[0]),
    .lookup_credit(lookup_credit[0]),
    .result_cw_valid(result_cw_valid[0]),
    .result_cw_flit(result_cw_flit[0]),
    .result_cw_credit(result_cw_credit[0]),
    .result_ccw_valid(result_ccw_valid[0]),
    .result_ccw_flit(result_ccw_flit[0]),
    .result_ccw_credit(result_ccw_credit[0]),
    .result_local_valid(result_local_valid[0]),
    .result_local_flit(result_local_flit[0]),
    .result_local_credit(result_local_credit[0]),
    .csr_req(csr_req[0]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_CHAINS-1:0]),
    .scan_out(bank_scan_out[0])
  );

  filter_bank u_bank1 (
    .clk_ring(clk_ring),
    .rst_n(bank_rst_n),
    .stop_id(own_id),
    .lookup_valid(lookup_valid[1]),
    .lookup_req0(lookup_request0[1]),
    .lookup_req1(lookup_request1[1]),
    .lookup_credit(lookup_credit[1]),
    .result_cw_valid(result_cw_valid[1]),
    .result_cw_flit(result_cw_flit[1]),
    .result_cw_credit(result_cw_credit[1]),
    .result_ccw_valid(result_ccw_valid[1]),
    .result_ccw_flit(result_ccw_flit[1]),
    .result_ccw_credit(result_ccw_credit[1]),
    .result_local_valid(result_local_valid[1]),
    .result_local_flit(result_local_flit[1]),
    .result_local_credit(result_local_credit[1]),
    .csr_req(csr_req[1]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[0]),
    .scan_out(bank_scan_out[1])
  );

  filter_bank u_bank2 (
    .clk_ring(clk_ring),
    .rst_n(bank_rst_n),
    .stop_id(own_id),
    .lookup_valid(lookup_valid[2]),
    .lookup_req0(lookup_request0[2]),
    .lookup_req1(lookup_request1[2]),
    .lookup_credit(lookup_credit[2]),
    .result_cw_valid(result_cw_valid[2]),
    .result_cw_flit(result_cw_flit[2]),
    .result_cw_credit(result_cw_credit[2]),
    .result_ccw_valid(result_ccw_valid[2]),
    .result_ccw_flit(result_ccw_flit[2]),
    .result_ccw_credit(result_ccw_credit[2]),
    .result_local_valid(result_local_valid[2]),
    .result_local_flit(result_local_flit[2]),
    .result_local_credit(result_local_credit[2]),
    .csr_req(csr_req[2]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[1]),
    .scan_out(bank_scan_out[2])
  );

  filter_bank u_bank3 (
    .clk_ring(clk_ring),
    .rst_n(bank_rst_n),
    .stop_id(own_id),
    .lookup_valid(lookup_valid[3]),
    .lookup_req0(lookup_request0[3]),
    .lookup_req1(lookup_request1[3]),
    .lookup_credit(lookup_credit[3]),
    .result_cw_valid(result_cw_valid[3]),
    .result_cw_flit(result_cw_flit[3]),
    .result_cw_credit(result_cw_credit[3]),
    .result_ccw_valid(result_ccw_valid[3]),
    .result_ccw_flit(result_ccw_flit[3]),
    .result_ccw_credit(result_ccw_credit[3]),
    .result_local_valid(result_local_valid[3]),
    .result_local_flit(result_local_flit[3]),
    .result_local_credit(result_local_credit[3]),
    .csr_req(csr_req[3]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[2]),
    .scan_out(bank_scan_out[3])
  );

  // result buffers at the injection points
  logic [3:0]             cw_head_valid;
  logic [3:0][FLIT_W-1:0] cw_head_flit;
  logic [3:0]             cw_head_sent;
  logic [3:0]             ccw_head_valid;
  logic [3:0][FLIT_W-1:0] ccw_head_flit;
  logic [3:0]             ccw_head_sent;
  logic [3:0]             local_head_valid;
  logic [3:0][FLIT_W-1:0] local_head_flit;
  logic [3:0]             local_head_sent;

  for (genvar bank = 0; bank < 4; bank++) begin : g_results
    result_buffer u_cw_buffer (
      .clk(clk_ring),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .own_mask(own_mask),
      .port_valid(result_cw_valid[bank]),
      .port_flit(result_cw_flit[bank]),
      .credit(result_cw_credit[bank]),
      .head_valid(cw_head_valid[bank]),
      .head_flit(cw_head_flit[bank]),
      .head_sent(cw_head_sent[bank])
    );

    result_buffer u_ccw_buffer (
      .clk(clk_ring),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .own_mask(own_mask),
      .port_valid(result_ccw_valid[bank]),
      .port_flit(result_ccw_flit[bank]),
      .credit(result_ccw_credit[bank]),
      .head_valid(ccw_head_valid[bank]),
      .head_flit(ccw_head_flit[bank]),
      .head_sent(ccw_head_sent[bank])
    );

    // local results have no latency target, so their buffers give the
    // staging buffer registered flits only
    result_buffer #(
      .BYPASS(1'b0),
      .OWN_MASK(1'b1)
    ) u_local_buffer (
      .clk(clk_ring),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .own_mask(own_mask),
      .port_valid(result_local_valid[bank]),
      .port_flit({own_mask, result_local_flit[bank]}),
      .credit(result_local_credit[bank]),
      .head_valid(local_head_valid[bank]),
      .head_flit(local_head_flit[bank]),
      .head_sent(local_head_sent[bank])
    );
  end

  // agent queues
  logic [1:0]        copy_valid;
  logic [FLIT_W-1:0] copy_flit_cw;
  logic [FLIT_W-1:0] copy_flit_ccw;
  logic [1:0]        copy_taken;
  logic              local_valid;
  logic [FLIT_W-1:0] local_flit;
  logic              local_taken;
  logic [1:0]        parity_error;
  logic              head_valid;
  logic [FLIT_W-1:0] head_flit;
  logic              head_pop;

  ring_to_agent_queue u_ring_to_agent_queue (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .clk_agent(clk_agent),
    .agent_ring_rst_n(agent_ring_rst_n),
    .agent_rst_n(agent_rst_n),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_flit_cw(copy_flit_cw),
    .copy_flit_ccw(copy_flit_ccw),
    .copy_taken(copy_taken),
    .local_valid(local_valid),
    .local_flit(local_flit),
    .local_taken(local_taken),
    .parity_error(parity_error[0]),
    .ready(),
    .agent_out_valid(agent_out_valid),
    .agent_out_ready(agent_out_ready),
    .agent_out_flit(agent_out_flit)
  );

  agent_to_ring_queue u_agent_to_ring_queue (
    .clk_agent(clk_agent),
    .agent_ring_rst_n(agent_ring_rst_n),
    .agent_rst_n(agent_rst_n),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .agent_in_valid(agent_in_valid),
    .agent_in_ready(agent_in_ready),
    .agent_in_flit(agent_in_flit),
    .head_valid(head_valid),
    .head_flit(head_flit),
    .head_pop(head_pop),
    .parity_error(parity_error[1])
  );

  local_result_arbiter u_local_result_arbiter (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .result_valid(local_head_valid),
    .result_flit(local_head_flit),
    .result_sent(local_head_sent),
    .local_valid(local_valid),
    .local_flit(local_flit),
    .local_taken(local_taken)
  );

  // agent head routing
  logic             head_cw_valid;
  logic             head_cw_sent;
  logic             head_ccw_valid;
  logic             head_ccw_sent;
  logic             head_home_valid;
  logic [REQ_W-1:0] head_home_request;
  logic             head_home_taken;

  agent_head_router u_agent_head_router (
    .head_valid(head_valid),
    .head_flit(head_flit),
    .head_pop(head_pop),
    .own_mask(own_mask),
    .clockwise_mask(clockwise_mask),
    .cw_valid(head_cw_valid),
    .cw_sent(head_cw_sent),
    .ccw_valid(head_ccw_valid),
    .ccw_sent(head_ccw_sent),
    .home_valid(head_home_valid),
    .home_request(head_home_request),
    .home_taken(head_home_taken)
  );

  // ring buses; on each bus the near banks come first and the far banks last
  logic             cw_home_valid;
  logic [REQ_W-1:0] cw_home_request;
  logic             cw_home_taken;
  logic             ccw_home_valid;
  logic [REQ_W-1:0] ccw_home_request;
  logic             ccw_home_taken;
  logic [1:0]       injected;
  logic [1:0]       copied;
  logic [1:0]       bounced;
  logic [1:0]       retried;
  logic [1:0]       marked;

  ring_bus u_cw_bus (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .own_id(own_id),
    .own_mask(own_mask),
    .in_valid(ring_cw_in_valid),
    .in_reserved(ring_cw_in_reserved),
    .in_owner(ring_cw_in_owner),
    .in_flit(ring_cw_in_flit),
    .out_valid(ring_cw_out_valid),
    .out_reserved(ring_cw_out_reserved),
    .out_owner(ring_cw_out_owner),
    .out_flit(ring_cw_out_flit),
    .home_valid(cw_home_valid),
    .home_request(cw_home_request),
    .home_taken(cw_home_taken),
    .copy_valid(copy_valid[0]),
    .copy_flit(copy_flit_cw),
    .copy_taken(copy_taken[0]),
    .near_valid({cw_head_valid[2], cw_head_valid[0]}),
    .near_flit({cw_head_flit[2], cw_head_flit[0]}),
    .near_sent({cw_head_sent[2], cw_head_sent[0]}),
    .centre_valid(head_cw_valid),
    .centre_flit(head_flit),
    .centre_sent(head_cw_sent),
    .far_valid({cw_head_valid[3], cw_head_valid[1]}),
    .far_flit({cw_head_flit[3], cw_head_flit[1]}),
    .far_sent({cw_head_sent[3], cw_head_sent[1]}),
    .injected(injected[0]),
    .copied(copied[0]),
    .bounced(bounced[0]),
    .retried(retried[0]),
    .marked(marked[0])
  );

  ring_bus u_ccw_bus (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .own_id(own_id),
    .own_mask(own_mask),
    .in_valid(ring_ccw_in_valid),
    .in_reserved(ring_ccw_in_reserved),
    .in_owner(ring_ccw_in_owner),
    .in_flit(ring_ccw_in_flit),
    .out_valid(ring_ccw_out_valid),
    .out_reserved(ring_ccw_out_reserved),
    .out_owner(ring_ccw_out_owner),
    .out_flit(ring_ccw_out_flit),
    .home_valid(ccw_home_valid),
    .home_request(ccw_home_request),
    .home_taken(ccw_home_taken),
    .copy_valid(copy_valid[1]),
    .copy_flit(copy_flit_ccw),
    .copy_taken(copy_taken[1]),
    .near_valid({ccw_head_valid[3], ccw_head_valid[1]}),
    .near_flit({ccw_head_flit[3], ccw_head_flit[1]}),
    .near_sent({ccw_head_sent[3], ccw_head_sent[1]}),
    .centre_valid(head_ccw_valid),
    .centre_flit(head_flit),
    .centre_sent(head_ccw_sent),
    .far_valid({ccw_head_valid[2], ccw_head_valid[0]}),
    .far_flit({ccw_head_flit[2], ccw_head_flit[0]}),
    .far_sent({ccw_head_sent[2], ccw_head_sent[0]}),
    .injected(injected[1]),
    .copied(copied[1]),
    .bounced(bounced[1]),
    .retried(retried[1]),
    .marked(marked[1])
  );

  // home dispatch
  logic [3:0] clear_done;

  home_dispatch u_home_dispatch (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .cw_valid(cw_home_valid),
    .cw_request(cw_home_request),
    .cw_taken(cw_home_taken),
    .ccw_valid(ccw_home_valid),
    .ccw_request(ccw_home_request),
    .ccw_taken(ccw_home_taken),
    .local_valid(head_home_valid),
    .local_request(head_home_request),
    .local_taken(head_home_taken),
    .lookup_credit(lookup_credit),
    .lookup_valid(lookup_valid),
    .lookup_request0(lookup_request0),
    .lookup_request1(lookup_request1),
    .clear_done(clear_done)
  );

  // registers
  logic             access_valid;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  register_port u_register_port (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_ring_rst_n(reg_ring_rst_n),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_reg_rst_n(ring_reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  register_block u_register_block (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .own_id(own_id),
    .clear_done(clear_done),
    .cw_injected(injected[0]),
    .ccw_injected(injected[1]),
    .copies(copied),
    .bounces(bounced),
    .home_retries(retried),
    .slot_marks(marked),
    .parity_errors(parity_error),
    .local_request(head_home_taken),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

endmodule
