// ---------------------------------------------------------------
// fit_lanes.sv : signed multiplier lanes
// ---------------------------------------------------------------
module fit_lanes
  import fitter_pkg::*;
#(
  parameter int CHUNK_BITS   = $clog2((4 * LAYERS + LANES - 1) / LANES),
  parameter int PRODUCT_BITS = POS_BITS + OUT_BITS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Operand register
  input  logic                                  operand_valid,
  input  logic [CONTEXT_BITS-1:0]               operand_context,
  input  logic [CHUNK_BITS-1:0]                 operand_chunk,
  input  logic                                  operand_refit,
  input  logic [LANES-1:0][POS_BITS-1:0]        multiplicand,
  input  logic [LANES-1:0][OUT_BITS-1:0]        multiplier,
  input  logic [LANES-1:0][POS_BITS-1:0]        lane_position,

  // Contexts
  input  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_intercept,

  // Product register
  output logic                                  product_valid,
  output logic [CONTEXT_BITS-1:0]               product_context,
  output logic [CHUNK_BITS-1:0]                 product_chunk,
  output logic                                  product_refit,
  output logic [LANES-1:0][PRODUCT_BITS-1:0]    product,
  output logic [LANES-1:0][OUT_BITS:0]          difference
);

  logic [OUT_BITS-1:0]                intercept;
  logic [LANES-1:0][PRODUCT_BITS-1:0] product_next;
  logic [LANES-1:0][OUT_BITS:0]       difference_next;

  // Intercept of a radius chunk, written at least one cycle earlier
  assign intercept = context_intercept[operand_context];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [POS_BITS-1:0]     factor_short;
    logic signed [OUT_BITS-1:0]     factor_long;
    logic signed [PRODUCT_BITS-1:0] full_product;
    logic signed [OUT_BITS:0]       intercept_value;
    logic signed [OUT_BITS:0]       position_value;

    // Multiplier
    assign factor_short       = multiplicand[lane];
    assign factor_long        = multiplier[lane];
    assign full_product       = factor_short * factor_long;
    assign product_next[lane] = full_product;

    // Intercept less position
    assign intercept_value       = {intercept[OUT_BITS-1], intercept};
    assign position_value        = {{(OUT_BITS + 1 - POS_BITS){lane_position[lane][POS_BITS-1]}}, lane_position[lane]};
    assign difference_next[lane] = intercept_value - position_value;
  end

  // Product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid   <= 1'b0;
      product_context <= '0;
      product_chunk   <= '0;
      product_refit   <= 1'b0;
      product         <= '0;
      difference      <= '0;
    end else begin
      product_valid   <= operand_valid;
      product_context <= operand_context;
      product_chunk   <= operand_chunk;
      product_refit   <= operand_refit;
      product         <= product_next;
      difference      <= difference_next;
    end
  end

endmodule
