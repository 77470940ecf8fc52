// ---------------------------------------------------------------
// fit_round.sv : rounding shift and 16-bit saturation
// ---------------------------------------------------------------
module fit_round
  import fitter_pkg::*;
#(
  parameter int SUM_BITS = POS_BITS + WEIGHT_BITS + 2
) (
  input  logic [SUM_BITS-1:0] total,
  output logic [OUT_BITS-1:0] rounded
);

  localparam int SHIFTED_BITS = SUM_BITS - FRACTION_BITS;

  logic [SHIFTED_BITS-1:0] shifted;
  logic                    negative;
  logic                    in_range;

  // The half step is already in the total
  assign shifted  = total[SUM_BITS-1:FRACTION_BITS];
  assign negative = shifted[SHIFTED_BITS-1];
  assign in_range = shifted[SHIFTED_BITS-1:OUT_BITS-1] == '0 || shifted[SHIFTED_BITS-1:OUT_BITS-1] == '1;

  always_comb begin
    if (in_range) begin
      rounded = shifted[OUT_BITS-1:0];
    end else if (negative) begin
      rounded = {1'b1, {(OUT_BITS - 1){1'b0}}};
    end else begin
      rounded = {1'b0, {(OUT_BITS - 1){1'b1}}};
    end
  end

endmodule
