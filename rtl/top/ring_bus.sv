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

  // fill control at the centre
  logic near_fill;
  logic near_select;
  logic centre_fill;
  logic far_fill;
  logic far_select;
  logic inject;
  logic mark;
  logic unmark;

  injection_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .own_id(own_id),
    .slot_free(slot_free),
    .slot_reserved(slot_reserved),
    .slot_owner(slot_owner),
    .near_valid(near_valid),
    .centre_valid(centre_valid),
    .far_valid(far_valid),
    .near_fill(near_fill),
    .near_select(near_select),
    .centre_fill(centre_fill),
    .far_fill(far_fill),
    .far_select(far_select),
    .near_sent(near_sent),
    .centre_sent(centre_sent),
    .far_sent(far_sent),
    .inject(inject),
    .mark(mark),
    .unmark(unmark)
  );

  // injection points in ring order, each beside its sources
  logic [FLIT_W-1:0] near_out_flit;
  logic [FLIT_W-1:0] centre_out_flit;
  logic [FLIT_W-1:0] far_out_flit;

  injection_point u_near (
    .fill(near_fill),
    .select(near_select),
    .source_flit(near_flit),
    .pass_flit(kept_flit),
    .out_flit(near_out_flit)
  );

  injection_point #(
    .SOURCES(1)
  ) u_agent (
    .fill(centre_fill),
    .select(1'b0),
    .source_flit(centre_flit),
    .pass_flit(near_out_flit),
    .out_flit(centre_out_flit)
  );

  injection_point u_far (
    .fill(far_fill),
    .select(far_select),
    .source_flit(far_flit),
    .pass_flit(centre_out_flit),
    .out_flit(far_out_flit)
  );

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

  // the ports carry all-zero slots while the ring is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_flit <= '0;
    end else begin
      out_flit <= far_out_flit;
    end
  end

  // events for the counters
  assign injected = inject;
  assign copied = copy_valid & copy_taken;
  assign bounced = copy_valid & ~copy_taken;
  assign retried = retry;
  assign marked = mark;

endmodule
