module result_buffer
  import skua_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              port_valid,
  input  logic [FLIT_W-1:0] port_flit,
  output logic              credit,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              head_sent
);

  localparam int DEPTH = RESULT_BUFFER_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]           count;
  logic [INDEX_W-1:0]           write_index;
  logic [INDEX_W-1:0]           read_index;
  logic [DEPTH-1:0][FLIT_W-1:0] entry;
  logic                         empty;
  logic                         store;
  logic                         drain;

  assign empty = count == '0;
  assign head_valid = ~empty | port_valid;

  always_comb begin
    head_flit = port_flit;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (~empty & (read_index == INDEX_W'(slot))) begin
        head_flit = entry[slot];
      end
    end
  end

  // a flit sent on in its arrival cycle is never stored
  assign store = port_valid & ~(empty & head_sent);
  assign drain = head_sent & ~empty;

  // entries on gated clocks; the gate opens on every arriving flit, even
  // one that is sent straight on, to keep head_sent off the gate enable
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(port_valid & (write_index == slot)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_flit;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      credit <= 1'b0;
    end else begin
      count <= count + store - drain;
      credit <= head_sent;
      if (store) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (drain) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(port_valid && count == COUNT_W'(DEPTH)));

endmodule
