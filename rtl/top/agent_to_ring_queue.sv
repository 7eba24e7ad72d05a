module agent_to_ring_queue
  import skua_pkg::*;
(
  input  logic              clk_agent,
  input  logic              agent_ring_rst_n,
  input  logic              agent_rst_n,
  input  logic              clk_ring,
  input  logic              ring_rst_n,
  input  logic              scan_en,

  input  logic              agent_in_valid,
  output logic              agent_in_ready,
  input  logic [FLIT_W-1:0] agent_in_flit,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              head_pop,
  output logic              parity_error
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int HALF_W = QUEUE_ENTRY_W / 2;

  // local reset copies
  // one flop per side drives the internal reset tree; the synchronizer outputs
  // otherwise reach only the agent port gates
  logic ring_local_rst_n;
  logic agent_local_rst_n;

  always_ff @(posedge clk_ring) begin
    ring_local_rst_n <= ring_rst_n;
  end

  always_ff @(posedge clk_agent) begin
    agent_local_rst_n <= agent_ring_rst_n;
  end

  logic ring_ready;
  logic agent_ready;

  queue_reset_handshake u_reset_handshake (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_local_rst_n),
    .ring_ready(ring_ready),
    .clk_agent(clk_agent),
    .agent_ring_rst_n(agent_local_rst_n),
    .agent_ready(agent_ready)
  );

  // write side
  logic [POINTER_W-2:0]     write_address;
  logic [POINTER_W-1:0]     write_gray;
  logic [POINTER_W-1:0]     write_gray_increment;
  logic [POINTER_W-1:0]     read_gray;
  logic [POINTER_W-1:0]     read_gray_at_agent;
  logic [POINTER_W-1:0]     read_gray_full;
  logic                     room;
  logic                     write;
  logic [BYTE_PARITY_W-1:0] write_parity;
  logic [QUEUE_ENTRY_W-1:0] write_entry;

  sync_2ff #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk(clk_agent),
    .async_in(read_gray),
    .sync_out(read_gray_at_agent)
  );

  // the resets close the port at once, before the synchronous flops react
  assign agent_in_ready = room & agent_ring_rst_n & agent_rst_n;
  assign write = agent_in_valid & agent_in_ready;
  assign read_gray_full = {~read_gray_at_agent[POINTER_W-1:POINTER_W-2], read_gray_at_agent[POINTER_W-3:0]};

  // registered against the lagging synchronized pointer
  always_ff @(posedge clk_agent) begin
    if (!agent_local_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= agent_ready & (write ? write_gray_increment != read_gray_full : write_gray != read_gray_full);
    end
  end

  queue_pointer #(.WIDTH(POINTER_W)) u_write_pointer (
    .clk(clk_agent),
    .rst_n(agent_local_rst_n),
    .advance(write),
    .address(write_address),
    .gray(write_gray),
    .gray_increment(write_gray_increment)
  );

  queue_parity u_write_parity (
    .flit(agent_in_flit),
    .parity(write_parity)
  );

  assign write_entry = {2'b00, write_parity, agent_in_flit};

  // storage
  logic                     read;
  logic [POINTER_W-2:0]     read_address;
  logic [QUEUE_ENTRY_W-1:0] read_entry;

  for (genvar half = 0; half < 2; half++) begin : g_regfile
    regfile_64x64_2clk u_regfile (
      .write_clk(clk_agent),
      .write(write),
      .write_address(write_address),
      .write_data(write_entry[half*HALF_W +: HALF_W]),
      .read_clk(clk_ring),
      .read(read),
      .read_address(read_address),
      .read_data(read_entry[half*HALF_W +: HALF_W])
    );
  end

  // read side
  logic [POINTER_W-1:0] read_gray_increment;
  logic [POINTER_W-1:0] write_gray_at_ring;
  logic                 filled;
  logic                 data_valid;
  logic                 head_load;

  sync_2ff #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk(clk_ring),
    .async_in(write_gray),
    .sync_out(write_gray_at_ring)
  );

  // the regfile holds its read data while read is low and acts as the stage
  // before the head register
  assign head_load = data_valid & (~head_valid | head_pop);
  assign read = filled & (~data_valid | ~head_valid | head_pop);

  queue_pointer #(.WIDTH(POINTER_W)) u_read_pointer (
    .clk(clk_ring),
    .rst_n(ring_local_rst_n),
    .advance(read),
    .address(read_address),
    .gray(read_gray),
    .gray_increment(read_gray_increment)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_local_rst_n) begin
      filled <= 1'b0;
      data_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      filled <= ring_ready & (read ? read_gray_increment != write_gray_at_ring : read_gray != write_gray_at_ring);
      data_valid <= read | (data_valid & ~head_load);
      head_valid <= head_load | (head_valid & ~head_pop);
    end
  end

  // head register
  logic head_clk;

  clock_gate u_head_clock_gate (
    .clk(clk_ring),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_flit <= read_entry[FLIT_W-1:0];
  end

  // parity check
  logic [BYTE_PARITY_W-1:0] read_parity;

  queue_parity u_read_parity (
    .flit(read_entry[FLIT_W-1:0]),
    .parity(read_parity)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_local_rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= head_load & (read_parity != read_entry[FLIT_W +: BYTE_PARITY_W] || read_entry[QUEUE_ENTRY_W-1:FLIT_W+BYTE_PARITY_W] != '0);
    end
  end

endmodule
