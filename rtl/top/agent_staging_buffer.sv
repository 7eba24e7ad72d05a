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
  // on the ring pass-through path: valid inputs and registered flags only
  assign copy_taken[0] = copy_valid[0] & room_one;
  assign copy_taken[1] = copy_valid[1] & (copy_valid[0] ? room_two : room_one);

  always_comb begin
    case (copy_valid)
      2'b00: local_taken = local_valid & room_one;
      2'b11: local_taken = local_valid & room_three;
      default: local_taken = local_valid & room_two;
    endcase
  end

  // slot of each taken flit
  // an offered copy that is not taken means no room at all, which lets the wide
  // data selects follow copy_valid instead of the taken signals
  logic [DEPTH-1:0] second_slot;
  logic [DEPTH-1:0] third_slot;
  logic             take_any;
  logic [1:0]       taken_count;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  assign second_slot = rotate(write_slot);
  assign third_slot = rotate(second_slot);
  assign take_any = copy_taken[0] | copy_taken[1] | local_taken;
  assign taken_count = 2'(copy_taken[0]) + 2'(copy_taken[1]) + 2'(local_taken);

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic              select_cw;
    logic              select_ccw;
    logic              select_local;
    logic              load;
    logic              entry_clk;
    logic [FLIT_W-1:0] stored;

    assign select_cw = write_slot[index] & copy_valid[0];
    assign select_ccw = (write_slot[index] & ~copy_valid[0] & copy_valid[1]) | (second_slot[index] & copy_valid[0] & copy_valid[1]);
    assign select_local = ~select_cw & ~select_ccw;
    assign load = take_any & (write_slot[index] | (second_slot[index] & taken_count[1]) | (third_slot[index] & (taken_count == 2'd3)));

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= ({FLIT_W{select_cw}} & copy_flit_cw) | ({FLIT_W{select_ccw}} & copy_flit_ccw) | ({FLIT_W{select_local}} & local_flit);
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
  // free-entry thermometer from registers, the taken count picks at the last gate
  logic               pop;
  logic [COUNT_W:0]   free_after_pop;
  logic [6:1]         space;

  assign pop = head_pop & head_valid;
  assign free_after_pop = (COUNT_W+1)'(DEPTH) - (COUNT_W+1)'(count) + (COUNT_W+1)'(pop);

  always_comb begin
    for (int entries = 1; entries <= 6; entries++) begin
      space[entries] = free_after_pop >= (COUNT_W+1)'(entries);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
      room_three <= 1'b0;
    end else begin
      case (taken_count)
        2'd1: write_slot <= second_slot;
        2'd2: write_slot <= third_slot;
        2'd3: write_slot <= rotate(third_slot);
        default: write_slot <= write_slot;
      endcase
      if (pop) begin
        read_slot <= rotate(read_slot);
      end
      count <= count + COUNT_W'(taken_count) - COUNT_W'(pop);
      room_one <= enable & space[3'd1 + 3'(taken_count)];
      room_two <= enable & space[3'd2 + 3'(taken_count)];
      room_three <= enable & space[3'd3 + 3'(taken_count)];
    end
  end

endmodule
