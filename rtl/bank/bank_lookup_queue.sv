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
  output logic [REQ_W-1:0] stored_request,
  output logic [OPCODE_W-1:0] stored_opcode,
  output logic [SET_W-1:0] stored_set
);

  localparam int DEPTH = LOOKUP_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        second_pointer;
  logic [POINTER_W:0]          count;
  logic [DEPTH-1:0][REQ_W-1:0] entry;
  logic                        empty;
  logic                        write_first;
  logic                        write_second;
  logic [REQ_W-1:0]            first_request;
  logic [1:0]                  writes;

  assign empty = count == '0;
  assign stored_valid = !empty;
  assign stored_request = entry[read_pointer];

  // every valid lane is written, also one that issues straight from the
  // input register while the queue is empty: its pop then moves the read
  // pointer past the entry written in the same cycle, which keeps the
  // issue decision off the write enables
  assign write_first = push_valid != 2'b00;
  assign first_request = push_valid[0] ? push_request0 : push_request1;
  assign write_second = push_valid[0] && push_valid[1];
  assign writes = {1'b0, write_first} + {1'b0, write_second};
  assign second_pointer = write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(writes);
      count <= count + (POINTER_W + 1)'(writes) - (POINTER_W + 1)'(pop);
    end
  end

  // opcode and set of the next head, kept in a register so that the issue
  // check does not wait for the read mux
  logic [POINTER_W-1:0] next_pointer;
  logic [OPCODE_W-1:0]  next_opcode;
  logic [SET_W-1:0]     next_set;

  assign next_pointer = read_pointer + POINTER_W'(pop);

  always_comb begin
    if (write_first && write_pointer == next_pointer) begin
      next_opcode = first_request[REQ_OPCODE_LSB +: OPCODE_W];
      next_set = first_request[REQ_LINE_LSB + SET_LSB +: SET_W];
    end else if (write_second && second_pointer == next_pointer) begin
      next_opcode = push_request1[REQ_OPCODE_LSB +: OPCODE_W];
      next_set = push_request1[REQ_LINE_LSB + SET_LSB +: SET_W];
    end else begin
      next_opcode = entry[next_pointer][REQ_OPCODE_LSB +: OPCODE_W];
      next_set = entry[next_pointer][REQ_LINE_LSB + SET_LSB +: SET_W];
    end
  end

  always_ff @(posedge clk) begin
    stored_opcode <= next_opcode;
    stored_set <= next_set;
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

  // checks
  // each check looks three cycles into its attempt, so a power-up state from
  // before the reset reached this module is never judged
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (count + (POINTER_W + 1)'(writes) <= (POINTER_W + 1)'(DEPTH)));
  logic pop_when_valid_holds;
  assign pop_when_valid_holds = !pop || !empty || push_valid != 2'b00;
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) ##3 pop_when_valid_holds);

endmodule
