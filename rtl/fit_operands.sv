// ---------------------------------------------------------------
// fit_operands.sv : context and lane operand select
// ---------------------------------------------------------------
module fit_operands
  import fitter_pkg::*;
#(
  parameter int CHUNK_BITS = $clog2((4 * LAYERS + LANES - 1) / LANES)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Issue register
  input  logic                                  issue_valid,
  input  logic [CONTEXT_BITS-1:0]               issue_context,
  input  logic [CHUNK_BITS-1:0]                 issue_chunk,
  input  logic                                  issue_refit,

  // Contexts and settings
  input  logic [CONTEXTS-1:0][WORD_BITS-1:0]    context_word,
  input  logic [CONTEXTS-1:0][HITS_BITS-1:0]    context_hits,
  input  logic [CONTEXTS-1:0][LAYERS-1:0]       context_mask,
  input  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_slope,
  input  logic [RADII_BITS-1:0]                 radius,

  // Operand register
  output logic                                  operand_valid,
  output logic [CONTEXT_BITS-1:0]               operand_context,
  output logic [CHUNK_BITS-1:0]                 operand_chunk,
  output logic                                  operand_refit,
  output logic [LANES-1:0][POS_BITS-1:0]        multiplicand,
  output logic [LANES-1:0][OUT_BITS-1:0]        multiplier,
  output logic [LANES-1:0][POS_BITS-1:0]        lane_position
);

  localparam int FIRST_CHUNKS = (4 * LAYERS + LANES - 1) / LANES;

  localparam int GROUP_SLOPE     = 0;
  localparam int GROUP_INTERCEPT = 1;
  localparam int GROUP_TIME      = 2;
  localparam int GROUP_RADIUS    = 3;

  function automatic int group_of(input int step, input int lane);
    return (step * LANES + lane) / LAYERS;
  endfunction

  function automatic int layer_of(input int step, input int lane);
    return (step * LANES + lane) % LAYERS;
  endfunction

  function automatic logic [OUT_BITS-1:0] extend_weight(input logic [WEIGHT_BITS-1:0] value);
    return {{(OUT_BITS - WEIGHT_BITS){value[WEIGHT_BITS-1]}}, value};
  endfunction

  function automatic logic [POS_BITS-1:0] extend_time(input logic [TIME_BITS-1:0] value);
    return {{(POS_BITS - TIME_BITS){value[TIME_BITS-1]}}, value};
  endfunction

  logic [WORD_BITS-1:0]               word;
  logic [HITS_BITS-1:0]               hits;
  logic [LAYERS-1:0]                  mask;
  logic [OUT_BITS-1:0]                slope;
  logic [LAYERS-1:0][POS_BITS-1:0]    position;
  logic [LAYERS-1:0][POS_BITS-1:0]    hit_time;
  logic [LAYERS-1:0][OUT_BITS-1:0]    weight_intercept;
  logic [LAYERS-1:0][OUT_BITS-1:0]    weight_slope;
  logic [LAYERS-1:0][OUT_BITS-1:0]    weight_time;
  logic [LAYERS-1:0][POS_BITS-1:0]    layer_radius;
  logic [LANES-1:0][POS_BITS-1:0]     multiplicand_next;
  logic [LANES-1:0][OUT_BITS-1:0]     multiplier_next;
  logic [LANES-1:0][POS_BITS-1:0]     lane_position_next;

  // ---------------------------------------------------------------
  // Context select
  // ---------------------------------------------------------------
  assign word  = context_word[issue_context];
  assign hits  = context_hits[issue_context];
  assign mask  = context_mask[issue_context];
  assign slope = context_slope[issue_context];

  // Fields by layer
  // Hits outside the mask are forced to zero. A sum then covers only the
  // layers of its pass, whatever the word holds for the others.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      position[layer]         = mask[layer] ? hits[layer * HIT_BITS + TIME_BITS +: POS_BITS] : '0;
      hit_time[layer]         = mask[layer] ? extend_time(hits[layer * HIT_BITS +: TIME_BITS]) : '0;
      weight_intercept[layer] = extend_weight(word[layer * WEIGHT_BITS +: WEIGHT_BITS]);
      weight_slope[layer]     = extend_weight(word[(LAYERS + layer) * WEIGHT_BITS +: WEIGHT_BITS]);
      weight_time[layer]      = extend_weight(word[(2 * LAYERS + layer) * WEIGHT_BITS +: WEIGHT_BITS]);
      layer_radius[layer]     = radius[layer * RADIUS_BITS +: RADIUS_BITS];
    end
  end

  // ---------------------------------------------------------------
  // Lane select
  // ---------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      multiplicand_next[lane]  = '0;
      multiplier_next[lane]    = '0;
      lane_position_next[lane] = '0;
      for (int step = 0; step < FIRST_CHUNKS; step++) begin
        if (issue_chunk == CHUNK_BITS'(step)) begin
          case (group_of(step, lane))
            GROUP_SLOPE: begin
              multiplicand_next[lane] = position[layer_of(step, lane)];
              multiplier_next[lane]   = weight_slope[layer_of(step, lane)];
            end
            GROUP_INTERCEPT: begin
              multiplicand_next[lane] = position[layer_of(step, lane)];
              multiplier_next[lane]   = weight_intercept[layer_of(step, lane)];
            end
            GROUP_TIME: begin
              multiplicand_next[lane] = hit_time[layer_of(step, lane)];
              multiplier_next[lane]   = weight_time[layer_of(step, lane)];
            end
            GROUP_RADIUS: begin
              multiplicand_next[lane]  = layer_radius[layer_of(step, lane)];
              multiplier_next[lane]    = slope;
              lane_position_next[lane] = hits[layer_of(step, lane) * HIT_BITS + TIME_BITS +: POS_BITS];
            end
            default: begin
              multiplicand_next[lane] = '0;
              multiplier_next[lane]   = '0;
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid   <= 1'b0;
      operand_context <= '0;
      operand_chunk   <= '0;
      operand_refit   <= 1'b0;
      multiplicand    <= '0;
      multiplier      <= '0;
      lane_position   <= '0;
    end else begin
      operand_valid   <= issue_valid;
      operand_context <= issue_context;
      operand_chunk   <= issue_chunk;
      operand_refit   <= issue_refit;
      multiplicand    <= multiplicand_next;
      multiplier      <= multiplier_next;
      lane_position   <= lane_position_next;
    end
  end

endmodule
