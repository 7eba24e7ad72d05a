module ring_bus
  import skua_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STOP_W-1:0]      own_id,
  input  logic [STOPS-1:0]       own_mask,

  input  logic                   in_valid,
  input  logic                   in_reserved,
  input  logic [STOP_W-1:0]      in_owner,
  input  logic [FLIT_W-1:0]      in_flit,

  output logic                   out_valid,
  output logic                   out_reserved,
  output logic [STOP_W-1:0]      out_owner,
  output logic [FLIT_W-1:0]      out_flit,

  output logic                   home_valid,
  output logic [REQ_W-1:0]       home_request,
  input  logic                   home_taken,

  output logic                   copy_valid,
  output logic [FLIT_W-1:0]      copy_flit,
  input  logic                   copy_taken,

  input  logic [1:0]             near_valid,
  input  logic [1:0][FLIT_W-1:0] near_flit,
  output logic [1:0]             near_sent,
  input  logic                   centre_valid,
  input  logic [FLIT_W-1:0]      centre_flit,
  output logic                   centre_sent,
  input  logic [1:0]             far_valid,
  input  logic [1:0][FLIT_W-1:0] far_flit,
  output logic [1:0]             far_sent,

  output logic                   injected,
  output logic                   copied,
  output logic                   bounced,
  output logic                   retried,
  output logic                   marked
);

  localparam int WAIT_LIMIT_BIT = 5;

  logic                 slot_valid;
  logic                 slot_reserved;
  logic [STOP_W-1:0]    slot_owner;
  logic [FLIT_W-1:0]    slot_flit;

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_reserved <= 1'b0;
      slot_owner <= '0;
    end else begin
      slot_valid <= in_valid;
      slot_reserved <= in_reserved;
      slot_owner <= in_owner;
    end
  end

  always_ff @(posedge clk) begin
    slot_flit <= in_flit;
  end

  // own bit and opcode
  logic [STOPS-1:0]    dest;
  logic [OPCODE_W-1:0] opcode;
  logic                addressed;
  logic                others_left;
  logic                home_bound;

  assign dest = slot_flit[DEST_LSB +: STOPS];
  assign opcode = slot_flit[OPCODE_LSB +: OPCODE_W];
  assign addressed = slot_valid & |(dest & own_mask);
  assign others_left = |(dest & ~own_mask);
  assign home_bound = (opcode == OP_READ_SHARED) | (opcode == OP_READ_UNIQUE) | (opcode == OP_EVICT) | (opcode == OP_BINV_ACK);

  assign home_valid = addressed & home_bound;
  assign home_request = slot_flit[LINE_LSB +: REQ_W];
  assign copy_valid = addressed & ~home_bound;
  assign copy_flit = slot_flit;

  // take, retry or bounce
  logic                own_cleared;
  logic                retry;
  logic                slot_free;

  logic                free_without_copy;
  logic                free_with_copy;

  assign own_cleared = (home_valid & home_taken) | (copy_valid & copy_taken);
  assign retry = home_valid & ~home_taken;

  // copy_taken comes back from the staging buffer last, so it enters the
  // slot decision at the final gate
  assign free_without_copy = ~slot_valid | (home_valid & home_taken & ~others_left);
  assign free_with_copy = copy_valid & ~others_left;
  assign slot_free = free_without_copy | (free_with_copy & copy_taken);

  // flit kept in the slot
  logic [STOPS-1:0]    kept_dest;
  logic [OPCODE_W-1:0] kept_opcode;
  logic [PAYLOAD_W-1:0] kept_payload;
  logic [FLIT_W-1:0]   kept_flit;

  always_comb begin
    kept_dest = dest & ~(own_mask & {STOPS{own_cleared}});
    kept_opcode = opcode;
    kept_payload = slot_flit[PAYLOAD_LSB +: PAYLOAD_W];
    if (retry) begin
      kept_dest = STOPS'(1) << slot_flit[SRC_STOP_LSB +: STOP_W];
      kept_opcode = OP_RETRY;
      kept_payload = '0;
      kept_payload[RETRY_OPCODE_LSB +: OPCODE_W] = opcode;
    end
  end

  assign kept_flit = {kept_dest, kept_opcode, slot_flit[OPCODE_LSB-1:LINE_LSB], kept_payload};

  // claim and source choice, all from registers
  logic [2:0] claim;
  logic       near_turn;
  logic       far_turn;
  logic       near_any;
  logic       far_any;
  logic       near_select;
  logic       far_select;
  logic       holder_ready;
  logic       pick_near;
  logic       pick_centre;
  logic       pick_far;
  logic       ready_any;
  logic [FLIT_W-1:0] inject_flit;

  assign near_any = |near_valid;
  assign far_any = |far_valid;
  assign near_select = near_valid[1] & (near_turn | ~near_valid[0]);
  assign far_select = far_valid[1] & (far_turn | ~far_valid[0]);
  assign holder_ready = (claim[0] & near_any) | (claim[1] & centre_valid) | (claim[2] & far_any);
  assign pick_near = near_any & (claim[0] | ~holder_ready);
  assign pick_centre = centre_valid & (claim[1] | (~holder_ready & ~near_any));
  assign pick_far = far_any & (claim[2] | (~holder_ready & ~near_any & ~centre_valid));
  assign ready_any = near_any | centre_valid | far_any;

  always_comb begin
    if (pick_near) begin
      inject_flit = near_flit[near_select];
    end else if (pick_centre) begin
      inject_flit = centre_flit;
    end else begin
      inject_flit = far_flit[far_select];
    end
  end

  // injection and slot marks
  logic [WAIT_LIMIT_BIT:0] wait_count;
  logic                    mark_pending;
  logic                    own_mark;
  logic                    inject;
  logic                    unmark;
  logic                    mark;

  assign own_mark = slot_reserved & (slot_owner == own_id);
  assign inject = slot_free & (~slot_reserved | own_mark) & ready_any;
  assign unmark = own_mark & slot_free;
  assign mark = wait_count[WAIT_LIMIT_BIT] & ~mark_pending & ~slot_free & ~slot_reserved;

  assign near_sent[0] = inject & pick_near & ~near_select;
  assign near_sent[1] = inject & pick_near & near_select;
  assign centre_sent = inject & pick_centre;
  assign far_sent[0] = inject & pick_far & ~far_select;
  assign far_sent[1] = inject & pick_far & far_select;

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

  // egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_reserved <= 1'b0;
      out_owner <= '0;
    end else begin
      out_valid <= ~slot_free | inject;
      out_reserved <= mark | (slot_reserved & ~unmark);
      out_owner <= mark ? own_id : slot_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_flit <= '0;
    end else begin
      out_flit <= slot_free ? inject_flit : kept_flit;
    end
  end

  // events for the counters
  assign injected = inject;
  assign copied = copy_valid & copy_taken;
  assign bounced = copy_valid & ~copy_taken;
  assign retried = retry;
  assign marked = mark;

endmodule
