module result_buffer
  import skua_pkg::*;
#(
  parameter bit BYPASS = 1'b1,
  parameter bit OWN_MASK = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [STOPS-1:0]  own_mask,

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

  // a bank result always has opcode bit 3 set and payload bit 7 clear, and
  // the bank drives them as constants; those bits are neither stored nor
  // read from the port but rebuilt at the head, so that no register here
  // captures a constant partition output
  // a local result is addressed to the own stop alone, so with OWN_MASK its
  // destination mask is rebuilt from the stop number as well; this keeps 32
  // wires a bank out of the vertical channel
  localparam int MASK_KEPT = OWN_MASK ? 0 : STOPS;
  localparam int KEPT_W = FLIT_W - 2 - (STOPS - MASK_KEPT);
  localparam int LOW_W = SNOOP_COUNT_LSB + 5;

  logic [KEPT_W-1:0] port_kept;
  logic [KEPT_W-1:0] head_kept;

  if (OWN_MASK) begin : g_own_mask
    assign port_kept = {port_flit[OPCODE_LSB+2:LOW_W+1], port_flit[LOW_W-1:0]};
    assign head_flit = {own_mask, 1'b1, head_kept[KEPT_W-1:LOW_W], 1'b0, head_kept[LOW_W-1:0]};
  end else begin : g_port_mask
    assign port_kept = {port_flit[FLIT_W-1:OPCODE_LSB+4], port_flit[OPCODE_LSB+2:LOW_W+1], port_flit[LOW_W-1:0]};
    assign head_flit = {head_kept[KEPT_W-1:OPCODE_LSB+2], 1'b1, head_kept[OPCODE_LSB+1:LOW_W], 1'b0,
                        head_kept[LOW_W-1:0]};
  end

  logic [COUNT_W-1:0]           count;
  logic [INDEX_W-1:0]           write_index;
  logic [INDEX_W-1:0]           read_index;
  logic [DEPTH-1:0][KEPT_W-1:0] entry;
  logic                         empty;
  logic                         store;
  logic                         drain;

  assign empty = count == '0;

  // with BYPASS a flit can leave in its arrival cycle, and is then never stored
  if (BYPASS) begin : g_bypass
    assign head_valid = ~empty | port_valid;
    assign store = port_valid & ~(empty & head_sent);
  end else begin : g_no_bypass
    assign head_valid = ~empty;
    assign store = port_valid;
  end

  assign drain = head_sent & ~empty;

  always_comb begin
    head_kept = entry[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_index == INDEX_W'(slot)) begin
        head_kept = entry[slot];
      end
    end
    if (BYPASS && empty) begin
      head_kept = port_kept;
    end
  end

  // entries on gated clocks; the gate opens on every arriving flit, even
  // one that is sent straight on, to keep head_sent off the gate enable
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic              entry_clk;
    logic [KEPT_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(port_valid & (write_index == slot)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_kept;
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

  // each check looks three cycles into its attempt, so a power-up state from
  // before the reset reached this module is never judged
  logic no_overflow_holds;
  assign no_overflow_holds = !(port_valid && count == COUNT_W'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) ##3 no_overflow_holds);
  logic fixed_fields_hold;
  assign fixed_fields_hold = !port_valid || (port_flit[OPCODE_LSB+3] && !port_flit[LOW_W]
                                             && (!OWN_MASK || port_flit[FLIT_W-1:DEST_LSB] == own_mask));
  assert property (@(posedge clk) disable iff (!rst_n) ##3 fixed_fields_hold);

endmodule
