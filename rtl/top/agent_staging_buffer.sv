module agent_staging_buffer
  import skua_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic [1:0]        copy_valid,
  input  logic [FLIT_W-1:0] copy_flit_cw,
  input  logic [FLIT_W-1:0] copy_flit_ccw,
  output logic [1:0]        copy_taken,
  input  logic              local_valid,
  input  logic [FLIT_W-1:0] local_flit,
  output logic              local_taken,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              head_pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [FLIT_W-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]   write_slot;
  logic [DEPTH-1:0]   read_slot;
  logic [COUNT_W-1:0] count;
  logic               room_one;
  logic               room_two;
  logic               room_three;

  // acceptance
  // These decide the own-bit clear on the ring's pass-through path, so they see
  // only copy_valid, local_valid and registered room flags.
  assign copy_taken[0] = copy_valid[0] & room_one;
  assign copy_taken[1] = copy_valid[1] & (copy_valid[0] ? room_two : room_one);

  always_comb begin
    case (copy_valid)
      2'b00: local_taken = local_valid & room_one;
      2'b11: local_taken = local_valid & room_three;
      default: local_taken = local_valid & room_two;
    endcase
  end

  // slot of each taken flit, in cw, ccw, local order
  logic [DEPTH-1:0] cw_slot;
  logic [DEPTH-1:0] ccw_slot;
  logic [DEPTH-1:0] local_slot;
  logic [DEPTH-1:0] write_slot_next;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  assign cw_slot = write_slot;
  assign ccw_slot = copy_taken[0] ? rotate(cw_slot) : cw_slot;
  assign local_slot = copy_taken[1] ? rotate(ccw_slot) : ccw_slot;
  assign write_slot_next = local_taken ? rotate(local_slot) : local_slot;

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load_cw;
    logic load_ccw;
    logic load_local;
    logic load;
    logic entry_clk;
    logic [FLIT_W-1:0] stored;

    assign load_cw = copy_taken[0] & cw_slot[index];
    assign load_ccw = copy_taken[1] & ccw_slot[index];
    assign load_local = local_taken & local_slot[index];
    assign load = load_cw | load_ccw | load_local;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= ({FLIT_W{load_cw}} & copy_flit_cw) | ({FLIT_W{load_ccw}} & copy_flit_ccw) | ({FLIT_W{load_local}} & local_flit);
    end

    assign entry[index] = stored;
  end

  // head
  always_comb begin
    head_flit = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_flit = head_flit | ({FLIT_W{read_slot[index]}} & entry[index]);
    end
  end

  assign head_valid = count != '0;

  // occupancy
  logic               pop;
  logic [1:0]         pushes;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] free_next;

  assign pop = head_pop & head_valid;
  assign pushes = 2'(copy_taken[0]) + 2'(copy_taken[1]) + 2'(local_taken);
  assign count_next = count + COUNT_W'(pushes) - COUNT_W'(pop);
  assign free_next = COUNT_W'(DEPTH) - count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
      room_three <= 1'b0;
    end else begin
      write_slot <= write_slot_next;
      if (pop) begin
        read_slot <= rotate(read_slot);
      end
      count <= count_next;
      room_one <= enable & (free_next >= COUNT_W'(1));
      room_two <= enable & (free_next >= COUNT_W'(2));
      room_three <= enable & (free_next >= COUNT_W'(3));
    end
  end

endmodule
