module bank_registers
  import skua_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             access_write,
  input  logic [3:0]       access_address,
  input  logic [WAYS-1:0]  access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  input  logic             count_lookup,
  input  logic             count_hit,
  input  logic             count_miss,
  input  logic             count_retry,
  input  logic             count_record,
  input  logic             count_parity_error,
  input  logic [7:0]       entries_used,
  input  logic [7:0]       records_used,

  input  logic             inject_done,
  output logic [WAYS-1:0]  way_disable,
  output logic             inject_armed
);

  localparam logic [3:0] WAY_DISABLE = 4'd0;
  localparam logic [3:0] LOOKUPS = 4'd1;
  localparam logic [3:0] HITS = 4'd2;
  localparam logic [3:0] MISSES = 4'd3;
  localparam logic [3:0] RETRIES = 4'd4;
  localparam logic [3:0] BACK_INVALIDATIONS = 4'd5;
  localparam logic [3:0] PARITY_ERRORS = 4'd6;
  localparam logic [3:0] ERROR_INJECT = 4'd7;
  localparam logic [3:0] PUT_USAGE = 4'd8;

  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] retries;
  logic [31:0] back_invalidations;
  logic [31:0] parity_errors;
  logic        write_access;

  assign write_access = access && access_write;

  // counters, one cycle behind their events
  logic [5:0] event_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      lookups <= '0;
      hits <= '0;
      misses <= '0;
      retries <= '0;
      back_invalidations <= '0;
      parity_errors <= '0;
    end else begin
      event_pulse <= {count_parity_error, count_record, count_retry, count_miss, count_hit, count_lookup};
      lookups <= lookups + 32'(event_pulse[0]);
      hits <= hits + 32'(event_pulse[1]);
      misses <= misses + 32'(event_pulse[2]);
      retries <= retries + 32'(event_pulse[3]);
      back_invalidations <= back_invalidations + 32'(event_pulse[4]);
      parity_errors <= parity_errors + 32'(event_pulse[5]);
    end
  end

  // a write that would disable every way is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_disable <= '0;
    end else if (write_access && access_address == WAY_DISABLE && access_wdata != '1) begin
      way_disable <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (write_access && access_address == ERROR_INJECT) begin
      inject_armed <= access_wdata[0];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      WAY_DISABLE: read_value = {24'd0, way_disable};
      LOOKUPS: read_value = lookups;
      HITS: read_value = hits;
      MISSES: read_value = misses;
      RETRIES: read_value = retries;
      BACK_INVALIDATIONS: read_value = back_invalidations;
      PARITY_ERRORS: read_value = parity_errors;
      ERROR_INJECT: read_value = {31'd0, inject_armed};
      PUT_USAGE: read_value = {16'd0, records_used, entries_used};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= access;
      access_rdata <= access && !access_write ? read_value : '0;
    end
  end

endmodule
