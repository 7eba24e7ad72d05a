module injection_point
  import skua_pkg::*;
#(
  parameter int SOURCES = 2
) (
  input  logic                           fill,
  input  logic                           select,
  input  logic [SOURCES-1:0][FLIT_W-1:0] source_flit,
  input  logic [FLIT_W-1:0]              pass_flit,
  output logic [FLIT_W-1:0]              out_flit
);

  // candidate of the point, chosen from registers only
  logic [FLIT_W-1:0] candidate;

  if (SOURCES == 2) begin : g_pair
    assign candidate = select ? source_flit[1] : source_flit[0];
  end else begin : g_single
    assign candidate = source_flit[0];
  end

  // the late fill enable picks between the passing slot and the candidate
  assign out_flit = fill ? candidate : pass_flit;

endmodule
