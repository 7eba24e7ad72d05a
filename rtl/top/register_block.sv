module register_block
  import skua_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [15:0]          access_address,
  input  logic [31:0]          access_wdata,
  output logic                 access_done,
  output logic [31:0]          access_rdata,

  input  logic [STOP_W-1:0]    own_id,
  input  logic [3:0]           clear_done,

  input  logic                 cw_injected,
  input  logic                 ccw_injected,
  input  logic [1:0]           copies,
  input  logic [1:0]           bounces,
  input  logic [1:0]           home_retries,
  input  logic [1:0]           slot_marks,
  input  logic [1:0]           parity_errors,
  input  logic                 local_request,

  output logic [3:0]           csr_req,
  output logic                 csr_write,
  output logic [3:0]           csr_addr,
  output logic [31:0]          csr_wdata,
  input  logic [3:0]           csr_ack,
  input  logic [3:0][31:0]     csr_rdata
);

  localparam int COUNTERS = 8;

  // counter increments, registered so the ring decisions stay off the adders
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, cw_injected};
      increment[1] <= {1'b0, ccw_injected};
      increment[2] <= {1'b0, copies[0]} + {1'b0, copies[1]};
      increment[3] <= {1'b0, bounces[0]} + {1'b0, bounces[1]};
      increment[4] <= {1'b0, home_retries[0]} + {1'b0, home_retries[1]};
      increment[5] <= {1'b0, slot_marks[0]} + {1'b0, slot_marks[1]};
      increment[6] <= {1'b0, parity_errors[0]} + {1'b0, parity_errors[1]};
      increment[7] <= {1'b0, local_request};
    end
  end

  // the upper half is chosen from a precomputed increment by the carry of
  // the lower half, to keep the 32-bit carry out of one long chain
  logic [COUNTERS-1:0][16:0] low_sum;
  logic [COUNTERS-1:0][15:0] high_plus_one;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_sum[index] = {1'b0, counter[index][15:0]} + 17'(increment[index]);
      high_plus_one[index] = counter[index][31:16] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index][15:0] <= low_sum[index][15:0];
        counter[index][31:16] <= low_sum[index][16] ? high_plus_one[index] : counter[index][31:16];
      end
    end
  end

  // address decode
  logic        bank_space;
  logic [31:0] top_data;

  assign bank_space = access_address[15:6] == 10'h004;

  always_comb begin
    top_data = '0;
    if (access_address == 16'h0000) begin
      top_data = 32'(own_id);
    end else if (access_address == 16'h0001) begin
      top_data = 32'(clear_done);
    end else if (access_address[15:3] == 13'h0002) begin
      top_data = counter[access_address[2:0]];
    end
  end

  // bank registers, with the access fields held until access_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_req <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        csr_req[bank] <= access_valid & bank_space & (access_address[5:4] == 2'(bank));
      end
    end
  end

  assign csr_write = access_write;
  assign csr_addr = access_address[3:0];
  assign csr_wdata = access_wdata;

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid & ~bank_space) | (|csr_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & ~bank_space) begin
      access_rdata <= top_data;
    end else begin
      access_rdata <= csr_rdata[access_address[5:4]];
    end
  end

endmodule
