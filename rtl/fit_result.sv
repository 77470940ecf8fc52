// ---------------------------------------------------------------
// fit_result.sv : refit request and result output registers
// ---------------------------------------------------------------
module fit_result
  import fitter_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Last stage
  input  logic [CONTEXT_BITS-1:0]               sum_context,
  input  logic                                  sum_finish,
  input  logic [OUT_BITS-1:0]                   sum_rounded,
  input  logic                                  decide_valid,
  input  logic                                  decide_refit,
  input  logic [LAYERS-1:0]                     decide_mask,

  // Contexts
  input  logic [CONTEXTS-1:0][TAG_BITS-1:0]     context_tag,
  input  logic [CONTEXTS-1:0][LAYERS-1:0]       context_mask,
  input  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_intercept,
  input  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_slope,
  input  logic [CONTEXTS-1:0][OUT_BITS-1:0]     context_time,

  // Ports
  output logic                                  refit_valid,
  output logic [CONTEXT_BITS-1:0]               refit_context,
  output logic [LAYERS-1:0]                     refit_mask,
  output logic                                  res_valid,
  output logic [TAG_BITS-1:0]                   res_tag,
  output logic [LAYERS-1:0]                     res_mask,
  output logic                                  res_refit,
  output logic [OUT_BITS-1:0]                   res_intercept,
  output logic [OUT_BITS-1:0]                   res_slope,
  output logic [OUT_BITS-1:0]                   res_time
);

  logic request;
  logic result;

  // A first pass ends in the residual stage and a refit in the sum stage of
  // the same chunk depth, so the two can never meet in one cycle.
  assign request = decide_valid && decide_refit;
  assign result  = (decide_valid && !decide_refit) || sum_finish;

  // Refit request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_valid   <= 1'b0;
      refit_context <= '0;
      refit_mask    <= '0;
    end else begin
      refit_valid <= request;
      if (request) begin
        refit_context <= sum_context;
        refit_mask    <= decide_mask;
      end
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      res_tag       <= '0;
      res_mask      <= '0;
      res_refit     <= 1'b0;
      res_intercept <= '0;
      res_slope     <= '0;
      res_time      <= '0;
    end else begin
      res_valid <= result;
      if (result) begin
        res_tag       <= context_tag[sum_context];
        res_mask      <= context_mask[sum_context];
        res_refit     <= sum_finish;
        res_intercept <= context_intercept[sum_context];
        res_slope     <= context_slope[sum_context];
        res_time      <= sum_finish ? sum_rounded : context_time[sum_context];
      end
    end
  end

endmodule
