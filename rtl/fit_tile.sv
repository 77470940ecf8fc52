// ---------------------------------------------------------------
// fit_tile.sv : fit partition with eight contexts
// ---------------------------------------------------------------
module fit_tile
  import fitter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,

  input  logic                    fit_cand_valid,
  input  logic [HITS_BITS-1:0]    fit_cand_hits,
  input  logic [LAYERS-1:0]       fit_cand_mask,
  input  logic [TAG_BITS-1:0]     fit_cand_tag,
  input  logic                    fit_cand_reuse,
  input  logic                    fit_word_valid,
  input  logic                    fit_word_refit,
  input  logic [CONTEXT_BITS-1:0] fit_word_context,
  input  logic [WORD_BITS-1:0]    fit_word,
  input  logic [CUT_BITS-1:0]     setting_cut,
  input  logic [RADII_BITS-1:0]   setting_radius,

  output logic                    refit_valid,
  output logic [CONTEXT_BITS-1:0] refit_context,
  output logic [LAYERS-1:0]       refit_mask,
  output logic                    res_valid,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic [LAYERS-1:0]       res_mask,
  output logic                    res_refit,
  output logic [OUT_BITS-1:0]     res_intercept,
  output logic [OUT_BITS-1:0]     res_slope,
  output logic [OUT_BITS-1:0]     res_time,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int CHUNK_BITS   = $clog2((4 * LAYERS + LANES - 1) / LANES);
  localparam int PRODUCT_BITS = POS_BITS + OUT_BITS;
  localparam int SUM_BITS     = POS_BITS + WEIGHT_BITS + 2;

  // Input register
  logic                                  cand_valid;
  logic [HITS_BITS-1:0]                  cand_hits;
  logic [LAYERS-1:0]                     cand_mask;
  logic [TAG_BITS-1:0]                   cand_tag;
  logic                                  cand_reuse;
  logic                                  word_valid;
  logic                                  word_refit;
  logic [CONTEXT_BITS-1:0]               word_context;
  logic [WORD_BITS-1:0]                  word;
  logic [CUT_BITS-1:0]                   cut;
  logic [RADII_BITS-1:0]                 radius;
  logic [WORD_BITS-1:0]                  held_word;

  // Contexts
  logic [CONTEXTS-1:0]                   allocate;
  logic [CONTEXTS-1:0]                   refit_load;
  logic [CONTEXTS-1:0]                   issue;
  logic [CONTEXTS-1:0]                   context_idle;
  logic [CONTEXTS-1:0]                   context_waiting;
  logic [CONTEXTS-1:0]                   context_first_ready;
  logic [CONTEXTS-1:0]                   context_refit_ready;
  logic [CONTEXTS-1:0][CHUNK_BITS-1:0]   context_chunk;
  logic [CONTEXTS-1:0][HITS_BITS-1:0]    context_hits;
  logic [CONTEXTS-1:0][LAYERS-1:0]       context_mask;
  logic [CONTEXTS-1:0][TAG_BITS-1:0]     context_tag;
  logic [CONTEXTS-1:0][WORD_BITS-1:0]    context_word;
  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_intercept;
  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_slope;
  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_time;

  // Pipeline
  logic                                  issue_valid;
  logic [CONTEXT_BITS-1:0]               issue_context;
  logic [CHUNK_BITS-1:0]                 issue_chunk;
  logic                                  issue_refit;
  logic                                  operand_valid;
  logic [CONTEXT_BITS-1:0]               operand_context;
  logic [CHUNK_BITS-1:0]                 operand_chunk;
  logic                                  operand_refit;
  logic [LANES-1:0][POS_BITS-1:0]        multiplicand;
  logic [LANES-1:0][OUT_BITS-1:0]        multiplier;
  logic [LANES-1:0][POS_BITS-1:0]        lane_position;
  logic                                  product_valid;
  logic [CONTEXT_BITS-1:0]               product_context;
  logic [CHUNK_BITS-1:0]                 product_chunk;
  logic                                  product_refit;
  logic [LANES-1:0][PRODUCT_BITS-1:0]    product;
  logic [LANES-1:0][OUT_BITS:0]          difference;
  logic                                  sum_valid;
  logic [CONTEXT_BITS-1:0]               sum_context;
  logic [CHUNK_BITS-1:0]                 sum_chunk;
  logic                                  sum_refit;
  logic                                  sum_done;
  logic [1:0]                            sum_group;
  logic                                  sum_finish;
  logic [SUM_BITS-1:0]                   sum_total;
  logic [OUT_BITS-1:0]                   sum_rounded;
  logic                                  decide_valid;
  logic                                  decide_refit;
  logic [LAYERS-1:0]                     decide_mask;

  // Gated clocks
  logic                                  input_clk;
  logic                                  control_clk;
  logic                                  operand_clk;
  logic                                  product_clk;
  logic                                  sum_clk;
  logic                                  held_load;
  logic                                  held_clk;
  logic [CONTEXTS-1:0]                   candidate_clk;
  logic [CONTEXTS-1:0]                   word_clk;

  // ---------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------
  // The stall pin is the only input used before a register. It closes
  // every gate below for the next edge, which freezes the whole tile.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // Word and candidate stores
  // These gates also carry the load enable, which saves a hold multiplexer
  // on each of the 3,400 stored word and hit bits.
  assign held_load = word_valid && !word_refit;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!stall && held_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_store_gate
    clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (!stall && allocate[k]),
      .test_enable (scan_en),
      .gclk        (candidate_clk[k])
    );

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (!stall && (allocate[k] || refit_load[k])),
      .test_enable (scan_en),
      .gclk        (word_clk[k])
    );
  end

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid   <= 1'b0;
      cand_hits    <= '0;
      cand_mask    <= '0;
      cand_tag     <= '0;
      cand_reuse   <= 1'b0;
      word_valid   <= 1'b0;
      word_refit   <= 1'b0;
      word_context <= '0;
      word         <= '0;
      cut          <= '0;
      radius       <= '0;
    end else begin
      cand_valid   <= fit_cand_valid;
      cand_hits    <= fit_cand_hits;
      cand_mask    <= fit_cand_mask;
      cand_tag     <= fit_cand_tag;
      cand_reuse   <= fit_cand_reuse;
      word_valid   <= fit_word_valid;
      word_refit   <= fit_word_refit;
      word_context <= fit_word_context;
      word         <= fit_word;
      cut          <= setting_cut;
      radius       <= setting_radius;
    end
  end

  // Held word
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
    end else begin
      held_word <= word;
    end
  end

  // ---------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------
  fit_scheduler #(
    .CHUNK_BITS (CHUNK_BITS)
  ) u_scheduler (
    .clk                 (control_clk),
    .rst_n               (rst_n),
    .cand_valid          (cand_valid),
    .word_valid          (word_valid),
    .word_refit          (word_refit),
    .word_context        (word_context),
    .context_idle        (context_idle),
    .context_waiting     (context_waiting),
    .context_first_ready (context_first_ready),
    .context_refit_ready (context_refit_ready),
    .context_chunk       (context_chunk),
    .allocate            (allocate),
    .refit_load          (refit_load),
    .issue               (issue),
    .issue_valid         (issue_valid),
    .issue_context       (issue_context),
    .issue_chunk         (issue_chunk),
    .issue_refit         (issue_refit)
  );

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    fit_context #(
      .INDEX      (k),
      .CHUNK_BITS (CHUNK_BITS)
    ) u_context (
      .clk           (control_clk),
      .candidate_clk (candidate_clk[k]),
      .word_clk      (word_clk[k]),
      .rst_n         (rst_n),
      .allocate      (allocate[k]),
      .refit_load    (refit_load[k]),
      .cand_hits     (cand_hits),
      .cand_mask     (cand_mask),
      .cand_tag      (cand_tag),
      .cand_reuse    (cand_reuse),
      .input_word    (word),
      .held_word     (held_word),
      .issue         (issue[k]),
      .idle          (context_idle[k]),
      .waiting       (context_waiting[k]),
      .first_ready   (context_first_ready[k]),
      .refit_ready   (context_refit_ready[k]),
      .chunk         (context_chunk[k]),
      .sum_context   (sum_context),
      .sum_done      (sum_done),
      .sum_group     (sum_group),
      .sum_rounded   (sum_rounded),
      .sum_finish    (sum_finish),
      .decide_valid  (decide_valid),
      .decide_refit  (decide_refit),
      .decide_mask   (decide_mask),
      .hits          (context_hits[k]),
      .mask          (context_mask[k]),
      .tag           (context_tag[k]),
      .word          (context_word[k]),
      .intercept     (context_intercept[k]),
      .slope         (context_slope[k]),
      .crossing_time (context_time[k])
    );
  end

  // ---------------------------------------------------------------
  // Lane pipeline
  // ---------------------------------------------------------------
  fit_operands #(
    .CHUNK_BITS (CHUNK_BITS)
  ) u_operands (
    .clk             (operand_clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_context   (issue_context),
    .issue_chunk     (issue_chunk),
    .issue_refit     (issue_refit),
    .context_word    (context_word),
    .context_hits    (context_hits),
    .context_mask    (context_mask),
    .context_slope   (context_slope),
    .radius          (radius),
    .operand_valid   (operand_valid),
    .operand_context (operand_context),
    .operand_chunk   (operand_chunk),
    .operand_refit   (operand_refit),
    .multiplicand    (multiplicand),
    .multiplier      (multiplier),
    .lane_position   (lane_position)
  );

  fit_lanes #(
    .CHUNK_BITS   (CHUNK_BITS),
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_lanes (
    .clk               (product_clk),
    .rst_n             (rst_n),
    .operand_valid     (operand_valid),
    .operand_context   (operand_context),
    .operand_chunk     (operand_chunk),
    .operand_refit     (operand_refit),
    .multiplicand      (multiplicand),
    .multiplier        (multiplier),
    .lane_position     (lane_position),
    .context_intercept (context_intercept),
    .product_valid     (product_valid),
    .product_context   (product_context),
    .product_chunk     (product_chunk),
    .product_refit     (product_refit),
    .product           (product),
    .difference        (difference)
  );

  fit_adder_tree #(
    .CHUNK_BITS   (CHUNK_BITS),
    .PRODUCT_BITS (PRODUCT_BITS),
    .SUM_BITS     (SUM_BITS)
  ) u_adder_tree (
    .clk             (sum_clk),
    .rst_n           (rst_n),
    .product_valid   (product_valid),
    .product_context (product_context),
    .product_chunk   (product_chunk),
    .product_refit   (product_refit),
    .product         (product),
    .sum_valid       (sum_valid),
    .sum_context     (sum_context),
    .sum_chunk       (sum_chunk),
    .sum_refit       (sum_refit),
    .sum_done        (sum_done),
    .sum_group       (sum_group),
    .sum_finish      (sum_finish),
    .sum_total       (sum_total)
  );

  fit_round #(
    .SUM_BITS (SUM_BITS)
  ) u_round (
    .total   (sum_total),
    .rounded (sum_rounded)
  );

  fit_residual #(
    .CHUNK_BITS   (CHUNK_BITS),
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_residual (
    .clk               (sum_clk),
    .rst_n             (rst_n),
    .product_context   (product_context),
    .product_chunk     (product_chunk),
    .product           (product),
    .difference        (difference),
    .sum_valid         (sum_valid),
    .sum_context       (sum_context),
    .sum_chunk         (sum_chunk),
    .sum_refit         (sum_refit),
    .context_mask      (context_mask),
    .cut               (cut),
    .decide_valid      (decide_valid),
    .decide_refit      (decide_refit),
    .decide_mask       (decide_mask)
  );

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------
  fit_result u_result (
    .clk               (sum_clk),
    .rst_n             (rst_n),
    .sum_context       (sum_context),
    .sum_finish        (sum_finish),
    .sum_rounded       (sum_rounded),
    .decide_valid      (decide_valid),
    .decide_refit      (decide_refit),
    .decide_mask       (decide_mask),
    .context_tag       (context_tag),
    .context_mask      (context_mask),
    .context_intercept (context_intercept),
    .context_slope     (context_slope),
    .context_time      (context_time),
    .refit_valid       (refit_valid),
    .refit_context     (refit_context),
    .refit_mask        (refit_mask),
    .res_valid         (res_valid),
    .res_tag           (res_tag),
    .res_mask          (res_mask),
    .res_refit         (res_refit),
    .res_intercept     (res_intercept),
    .res_slope         (res_slope),
    .res_time          (res_time)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
