module ring_to_agent_queue
  import skua_pkg::*;
(
  input  logic              clk_ring,
  input  logic              ring_rst_n,
  input  logic              clk_agent,
  input  logic              agent_ring_rst_n,
  input  logic              agent_rst_n,
  input  logic              scan_en,

  input  logic [1:0]        copy_valid,
  input  logic [FLIT_W-1:0] copy_flit_cw,
  input  logic [FLIT_W-1:0] copy_flit_ccw,
  output logic [1:0]        copy_taken,
  input  logic              local_valid,
  input  logic [FLIT_W-1:0] local_flit,
  output logic              local_taken,
  output logic              parity_error,
  output logic              ready,

  output logic              agent_out_valid,
  input  logic              agent_out_ready,
  output logic [FLIT_W-1:0] agent_out_flit
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int HALF_W = QUEUE_ENTRY_W / 2;
  localparam int STORED_W = FLIT_W + BYTE_PARITY_W;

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

  assign ready = ring_ready;

  // staging
  logic              staged_valid;
  logic [FLIT_W-1:0] staged_flit;
  logic              drain;

  agent_staging_buffer u_staging (
    .clk(clk_ring),
    .rst_n(ring_local_rst_n),
    .scan_en(scan_en),
    .enable(ring_ready),
    .copy_valid(copy_valid),
    .copy_flit_cw(copy_flit_cw),
    .copy_flit_ccw(copy_flit_ccw),
    .copy_taken(copy_taken),
    .local_valid(local_valid),
    .local_flit(local_flit),
    .local_taken(local_taken),
    .head_valid(staged_valid),
    .head_flit(staged_flit),
    .head_pop(drain)
  );

  // write allocation
  // an entry is allocated as it leaves staging and written a cycle later from the
  // write register. write_gray follows the allocation a cycle late, at the edge
  // that writes the entry
  logic [POINTER_W-2:0]     allocation_address;
  logic [POINTER_W-1:0]     allocation_gray;
  logic [POINTER_W-1:0]     allocation_gray_increment;
  logic [POINTER_W-1:0]     write_gray;
  logic [POINTER_W-1:0]     read_gray;
  logic [POINTER_W-1:0]     read_gray_at_ring;
  logic [POINTER_W-1:0]     read_gray_full;
  logic                     room;

  sync_2ff #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk(clk_ring),
    .async_in(read_gray),
    .sync_out(read_gray_at_ring)
  );

  assign drain = staged_valid & room;
  assign read_gray_full = {~read_gray_at_ring[POINTER_W-1:POINTER_W-2], read_gray_at_ring[POINTER_W-3:0]};

  queue_pointer #(.WIDTH(POINTER_W)) u_write_pointer (
    .clk(clk_ring),
    .rst_n(ring_local_rst_n),
    .advance(drain),
    .address(allocation_address),
    .gray(allocation_gray),
    .gray_increment(allocation_gray_increment)
  );

  // the synchronized pointer only lags, so room errs on the safe side
  always_ff @(posedge clk_ring) begin
    if (!ring_local_rst_n) begin
      room <= 1'b0;
      write_gray <= '0;
    end else begin
      room <= ring_ready & (drain ? allocation_gray_increment != read_gray_full : allocation_gray != read_gray_full);
      write_gray <= allocation_gray;
    end
  end

  // write register
  logic [BYTE_PARITY_W-1:0] staged_parity;
  logic                     write;
  logic [POINTER_W-2:0]     write_address;
  logic [STORED_W-1:0]      write_stored;
  logic                     write_clk;

  queue_parity u_write_parity (
    .flit(staged_flit),
    .parity(staged_parity)
  );

  clock_gate u_write_clock_gate (
    .clk(clk_ring),
    .enable(drain),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= allocation_address;
    write_stored <= {staged_parity, staged_flit};
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_local_rst_n) begin
      write <= 1'b0;
    end else begin
      write <= drain;
    end
  end

  // storage
  logic [QUEUE_ENTRY_W-1:0] write_entry;
  logic                     read;
  logic [POINTER_W-2:0]     read_address;
  logic [QUEUE_ENTRY_W-1:0] read_entry;

  assign write_entry = {2'b00, write_stored};

  for (genvar half = 0; half < 2; half++) begin : g_regfile
    regfile_64x64_2clk u_regfile (
      .write_clk(clk_ring),
      .write(write),
      .write_address(write_address),
      .write_data(write_entry[half*HALF_W +: HALF_W]),
      .read_clk(clk_agent),
      .read(read),
      .read_address(read_address),
      .read_data(read_entry[half*HALF_W +: HALF_W])
    );
  end

  // read side
  logic [POINTER_W-1:0] read_gray_increment;
  logic [POINTER_W-1:0] write_gray_at_agent;
  logic                 filled;
  logic                 port_open;
  logic                 data_valid;
  logic                 out_valid;
  logic                 out_fire;
  logic                 out_load;

  sync_2ff #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk(clk_agent),
    .async_in(write_gray),
    .sync_out(write_gray_at_agent)
  );

  // the resets close the port at once, before the synchronous flops react
  assign port_open = agent_ready & agent_ring_rst_n & agent_rst_n;
  assign agent_out_valid = out_valid & port_open;
  assign out_fire = agent_out_valid & agent_out_ready;

  // the regfile holds its read data while read is low and acts as the stage
  // before the output register
  assign out_load = data_valid & (~out_valid | out_fire);
  assign read = filled & (~data_valid | out_load);

  queue_pointer #(.WIDTH(POINTER_W)) u_read_pointer (
    .clk(clk_agent),
    .rst_n(agent_local_rst_n),
    .advance(read),
    .address(read_address),
    .gray(read_gray),
    .gray_increment(read_gray_increment)
  );

  always_ff @(posedge clk_agent) begin
    if (!agent_local_rst_n) begin
      filled <= 1'b0;
      data_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      filled <= agent_ready & (read ? read_gray_increment != write_gray_at_agent : read_gray != write_gray_at_agent);
      data_valid <= read | (data_valid & ~out_load);
      out_valid <= out_load | (out_valid & ~out_fire);
    end
  end

  // output register
  // the parity bits travel with the flit, so the check runs from registers and
  // not behind the regfile read
  logic                     out_clk;
  logic [BYTE_PARITY_W-1:0] out_parity;
  logic                     out_padded;
  logic                     out_fresh;

  clock_gate u_out_clock_gate (
    .clk(clk_agent),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    agent_out_flit <= read_entry[FLIT_W-1:0];
    out_parity <= read_entry[FLIT_W +: BYTE_PARITY_W];
    out_padded <= read_entry[QUEUE_ENTRY_W-1:STORED_W] != '0;
  end

  always_ff @(posedge clk_agent) begin
    if (!agent_local_rst_n) begin
      out_fresh <= 1'b0;
    end else begin
      out_fresh <= out_load;
    end
  end

  // parity check, counted in the ring domain
  // the toggle moves at most every other agent cycle, with a backlog for errors
  // read back to back, because one ring cycle can hide two agent-cycle toggles
  logic [BYTE_PARITY_W-1:0] read_parity;
  logic                     read_error;
  logic [2:0]               error_total;
  logic [1:0]               error_backlog;
  logic                     error_toggle;
  logic                     error_toggled;
  logic                     error_toggle_at_ring;
  logic                     error_toggle_seen;

  queue_parity u_read_parity (
    .flit(agent_out_flit),
    .parity(read_parity)
  );

  assign read_error = out_fresh & (read_parity != out_parity || out_padded);
  assign error_total = 3'(error_backlog) + 3'(read_error);

  always_ff @(posedge clk_agent) begin
    if (!agent_local_rst_n) begin
      error_backlog <= '0;
      error_toggle <= 1'b0;
      error_toggled <= 1'b0;
    end else if (!error_toggled && error_total != '0) begin
      error_backlog <= 2'(error_total - 3'd1);
      error_toggle <= ~error_toggle;
      error_toggled <= 1'b1;
    end else begin
      error_backlog <= (error_total > 3'd3) ? 2'd3 : 2'(error_total);
      error_toggled <= 1'b0;
    end
  end

  sync_2ff u_error_sync (
    .clk(clk_ring),
    .async_in(error_toggle),
    .sync_out(error_toggle_at_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_local_rst_n) begin
      error_toggle_seen <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      error_toggle_seen <= error_toggle_at_ring;
      parity_error <= ring_ready & (error_toggle_at_ring ^ error_toggle_seen);
    end
  end

endmodule
