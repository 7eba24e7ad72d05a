module register_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_ring_rst_n,
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        acknowledge_level;

  // register side
  logic        request_seen;
  logic        request_level;
  logic        acknowledge;
  logic        acknowledge_at_reg;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [31:0] ring_rdata;
  logic        start_request;
  logic        take_answer;

  sync_2ff u_acknowledge_sync (
    .clk(clk_reg),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_at_reg)
  );

  // a request pending over a ring reset is withdrawn and raised again afterwards
  assign start_request = ~request_level & ~acknowledge & request_seen & reg_ring_rst_n & ~acknowledge_at_reg;
  assign take_answer = request_level & ~acknowledge & reg_ring_rst_n & acknowledge_at_reg;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (start_request) begin
        request_level <= 1'b1;
      end else if (request_level && !acknowledge && !reg_ring_rst_n) begin
        request_level <= 1'b0;
      end else if (request_level && acknowledge && !request_seen) begin
        request_level <= 1'b0;
      end
      if (take_answer) begin
        acknowledge <= 1'b1;
      end else if (!request_level && acknowledge && !acknowledge_at_reg) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start_request) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (take_answer) begin
      reg_rdata <= ring_rdata;
    end
  end

  assign reg_ack = acknowledge & reg_rst_n;

  // ring side
  logic handshake_rst_n;
  logic request_at_ring;
  logic armed;
  logic pending;
  logic busy;
  logic start_access;

  sync_2ff u_request_sync (
    .clk(clk_ring),
    .async_in(request_level),
    .sync_out(request_at_ring)
  );

  // the handshake restarts with either reset, but an access already given to the
  // register block is still awaited
  assign handshake_rst_n = ring_rst_n & ring_reg_rst_n;
  assign start_access = armed & request_at_ring & ~acknowledge_level & ~pending & ~busy;

  always_ff @(posedge clk_ring) begin
    if (!handshake_rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      if (!request_at_ring) begin
        armed <= 1'b1;
      end
      if (start_access) begin
        pending <= 1'b1;
      end else if (access_done) begin
        pending <= 1'b0;
      end
      if (access_done && pending) begin
        acknowledge_level <= 1'b1;
      end else if (!request_at_ring) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (start_access) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      access_valid <= start_access;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (start_access) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (access_done && pending) begin
      ring_rdata <= access_rdata;
    end
  end

endmodule
