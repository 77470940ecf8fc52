// ---------------------------------------------------------------
// fsm_tile_tb.sv : unused state codes of the fit partition
// ---------------------------------------------------------------
`timescale 1ns/10ps
module fsm_tile_tb;

  logic         clk;
  logic         rst_n;

  logic         refit_valid;
  logic [2:0]   refit_context;
  logic [5:0]   refit_mask;
  logic         res_valid;
  logic [12:0]  res_tag;
  logic [5:0]   res_mask;
  logic         res_refit;
  logic [15:0]  res_intercept;
  logic [15:0]  res_slope;
  logic [15:0]  res_time;
  logic [3:0]   scan_out;

  initial clk = 1'b0;
  always #3.65 clk = ~clk;

  fit_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (1'b0),
    .fit_cand_valid   (1'b0),
    .fit_cand_hits    ('0),
    .fit_cand_mask    ('0),
    .fit_cand_tag     ('0),
    .fit_cand_reuse   (1'b0),
    .fit_word_valid   (1'b0),
    .fit_word_refit   (1'b0),
    .fit_word_context ('0),
    .fit_word         ('0),
    .setting_cut      (16'd32),
    .setting_radius   ('0),
    .refit_valid      (refit_valid),
    .refit_context    (refit_context),
    .refit_mask       (refit_mask),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_mask         (res_mask),
    .res_refit        (res_refit),
    .res_intercept    (res_intercept),
    .res_slope        (res_slope),
    .res_time         (res_time),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  `include "states.svh"

  // Control outputs must stay low and known, the rest unchanged
  localparam int CONTROL_BITS = 2;
  localparam int DATA_BITS    = 81;

  logic [CONTROL_BITS-1:0] control;
  logic [DATA_BITS-1:0]    data;

  assign control = {refit_valid, res_valid};
  assign data    = {refit_context, refit_mask, res_tag, res_mask, res_refit,
                    res_intercept, res_slope, res_time, scan_out};

  task automatic wait_edge(input int clock);
    @(negedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  `include "fsm_check.svh"

endmodule
