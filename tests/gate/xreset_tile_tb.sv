// ---------------------------------------------------------------
// xreset_tile_tb.sv : tile control outputs known after reset
// ---------------------------------------------------------------
`timescale 1ns/10ps
module xreset_tile_tb;

  logic         clk;
  logic         rst_n = 1'b1;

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

  logic [1:0] control;
  assign control = {refit_valid, res_valid};

  int    errors   = 0;
  logic  armed    = 1'b0;
  logic  in_reset = 1'b0;
  string phase    = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("xreset: FAIL at %t, %s: %s", $realtime, phase, message);
    end
  endtask

  // The tile's reset is asynchronous, so its controls are low from the fall on
  always @(negedge clk) begin
    if (armed && $isunknown(control)) begin
      fail($sformatf("{refit_valid, res_valid} = %b", control));
    end
    if (armed && in_reset && control !== '0) begin
      fail($sformatf("{refit_valid, res_valid} = %b while in reset, expected 00", control));
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Power-up with every register unknown
    repeat (3) @(posedge clk);
    #1;

    phase    = "reset";
    rst_n    = 1'b0;
    #1;
    in_reset = 1'b1;
    armed    = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    rst_n    = 1'b1;
    in_reset = 1'b0;

    phase = "after reset";
    repeat (64) @(posedge clk);

    if (errors != 0) begin
      $error("xreset: %0d failures", errors);
    end else begin
      $display("xreset: PASS, no control output unknown from reset on");
    end
    $finish;
  end

endmodule
