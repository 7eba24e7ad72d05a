module queue_reset_handshake (
  input  logic clk_ring,
  input  logic ring_rst_n,
  output logic ring_ready,
  input  logic clk_agent,
  input  logic agent_ring_rst_n,
  output logic agent_ready
);

  // a side joins once it sees the other side not ready, and opens once the other
  // side has joined too. pointers stay at zero until their own side is ready, so a
  // joined peer also shows a cleared pointer through the synchronizers
  logic ring_joined;
  logic agent_joined;
  logic agent_ready_at_ring;
  logic agent_joined_at_ring;
  logic ring_ready_at_agent;
  logic ring_joined_at_agent;

  // ring side
  sync_2ff #(.WIDTH(2)) u_agent_state_sync (
    .clk(clk_ring),
    .async_in({agent_ready, agent_joined}),
    .sync_out({agent_ready_at_ring, agent_joined_at_ring})
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_joined <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      if (!agent_ready_at_ring) begin
        ring_joined <= 1'b1;
      end
      if (ring_joined && agent_joined_at_ring) begin
        ring_ready <= 1'b1;
      end
    end
  end

  // agent side
  sync_2ff #(.WIDTH(2)) u_ring_state_sync (
    .clk(clk_agent),
    .async_in({ring_ready, ring_joined}),
    .sync_out({ring_ready_at_agent, ring_joined_at_agent})
  );

  always_ff @(posedge clk_agent) begin
    if (!agent_ring_rst_n) begin
      agent_joined <= 1'b0;
      agent_ready <= 1'b0;
    end else begin
      if (!ring_ready_at_agent) begin
        agent_joined <= 1'b1;
      end
      if (agent_joined && ring_joined_at_agent) begin
        agent_ready <= 1'b1;
      end
    end
  end

endmodule
