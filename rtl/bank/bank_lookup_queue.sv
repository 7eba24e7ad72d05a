module bank_lookup_queue
  import skua_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [REQ_W-1:0] push_request0,
  input  logic [REQ_W-1:0] push_request1,
  input  logic             pop,
  output logic             stored_valid,
  output logic [REQ_W-1:0] stored_request
);

  localparam int DEPTH = LOOKUP_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        second_pointer;
  logic [POINTER_W:0]          count;
  logic [DEPTH-1:0][REQ_W-1:0] entry;
  logic                        empty;
  logic                        bypass;
  logic                        pop_entry;
  logic                        write_first;
  logic                        write_second;
  logic [REQ_W-1:0]            first_request;
  logic [1:0]                  writes;

  assign empty = count == '0;
  assign stored_valid = !empty;
  assign stored_request = entry[read_pointer];

  // with the queue empty the issue stage takes the first valid input lane,
  // which is then never written
  assign bypass = empty && pop;
  assign pop_entry = !empty && pop;

  always_comb begin
    if (bypass) begin
      write_first = push_valid[0] && push_valid[1];
      first_request = push_request1;
      write_second = 1'b0;
    end else begin
      write_first = push_valid != 2'b00;
      first_request = push_valid[0] ? push_request0 : push_request1;
      write_second = push_valid[0] && push_valid[1];
    end
  end

  assign writes = {1'b0, write_first} + {1'b0, write_second};
  assign second_pointer = write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop_entry);
      write_pointer <= write_pointer + POINTER_W'(writes);
      count <= count + (POINTER_W + 1)'(writes) - (POINTER_W + 1)'(pop_entry);
    end
  end

  // entry storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clock;
    logic [REQ_W-1:0] stored;

    assign first_here = write_first && write_pointer == POINTER_W'(index);
    assign second_here = write_second && second_pointer == POINTER_W'(index);

    clock_gate u_gate (
      .clk(clk),
      .enable(first_here || second_here),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= first_here ? first_request : push_request1;
    end

    assign entry[index] = stored;
  end

endmodule
