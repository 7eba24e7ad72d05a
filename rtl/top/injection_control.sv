module injection_control
  import skua_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STOP_W-1:0] own_id,

  input  logic              slot_free,
  input  logic              slot_reserved,
  input  logic [STOP_W-1:0] slot_owner,

  input  logic [1:0]        near_valid,
  input  logic              centre_valid,
  input  logic [1:0]        far_valid,

  output logic              near_fill,
  output logic              near_select,
  output logic              centre_fill,
  output logic              far_fill,
  output logic              far_select,

  output logic [1:0]        near_sent,
  output logic              centre_sent,
  output logic [1:0]        far_sent,

  output logic              inject,
  output logic              mark,
  output logic              unmark
);

  localparam int WAIT_LIMIT_BIT = 5;

  // claim order and round robin
  logic [2:0] claim;
  logic       near_turn;
  logic       far_turn;
  logic       near_any;
  logic       far_any;
  logic       holder_ready;
  logic       pick_near;
  logic       pick_centre;
  logic       pick_far;
  logic       ready_any;

  assign near_any = |near_valid;
  assign far_any = |far_valid;
  assign near_select = near_valid[1] & (near_turn | ~near_valid[0]);
  assign far_select = far_valid[1] & (far_turn | ~far_valid[0]);
  assign holder_ready = (claim[0] & near_any) | (claim[1] & centre_valid) | (claim[2] & far_any);
  assign pick_near = near_any & (claim[0] | ~holder_ready);
  assign pick_centre = centre_valid & (claim[1] | (~holder_ready & ~near_any));
  assign pick_far = far_any & (claim[2] | (~holder_ready & ~near_any & ~centre_valid));
  assign ready_any = near_any | centre_valid | far_any;

  // slots open to this stop
  logic [WAIT_LIMIT_BIT:0] wait_count;
  logic                    mark_pending;
  logic                    own_mark;
  logic                    open;

  assign own_mark = slot_reserved & (slot_owner == own_id);
  assign open = ~slot_reserved | own_mark;

  // fill enables; slot_free comes last, everything ahead of it is registered
  logic near_go;
  logic centre_go;
  logic far_go;

  assign near_go = open & pick_near;
  assign centre_go = open & pick_centre;
  assign far_go = open & pick_far;

  assign near_fill = slot_free & near_go;
  assign centre_fill = slot_free & centre_go;
  assign far_fill = slot_free & far_go;

  assign inject = slot_free & open & ready_any;
  assign unmark = own_mark & slot_free;
  assign mark = wait_count[WAIT_LIMIT_BIT] & ~mark_pending & ~slot_free & ~slot_reserved;

  assign near_sent[0] = near_fill & ~near_select;
  assign near_sent[1] = near_fill & near_select;
  assign centre_sent = centre_fill;
  assign far_sent[0] = far_fill & ~far_select;
  assign far_sent[1] = far_fill & far_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= 3'b001;
      near_turn <= 1'b0;
      far_turn <= 1'b0;
    end else if (inject) begin
      claim <= {claim[1:0], claim[2]};
      if (pick_near) begin
        near_turn <= ~near_select;
      end
      if (pick_far) begin
        far_turn <= ~far_select;
      end
    end
  end

  // wait count and slot mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (inject) begin
      wait_count <= '0;
    end else if (ready_any & ~wait_count[WAIT_LIMIT_BIT]) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
    end else if (mark) begin
      mark_pending <= 1'b1;
    end else if (unmark) begin
      mark_pending <= 1'b0;
    end
  end

  // each check looks three cycles into its attempt, so a power-up state from
  // before the reset reached this module is never judged
  assert property (@(posedge clk) disable iff (!rst_n) ##3 ($onehot(claim)));
  assert property (@(posedge clk) disable iff (!rst_n) ##3 ($onehot0({near_fill, centre_fill, far_fill})));

endmodule
