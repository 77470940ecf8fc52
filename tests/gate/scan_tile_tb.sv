// ---------------------------------------------------------------
// scan_tile_tb.sv : scan shift through the fit partition
// ---------------------------------------------------------------
`timescale 1ns/10ps
module scan_tile_tb;

  localparam int CHAINS = 4;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;

  // Shift clock, 25 MHz
  initial clk = 1'b1;
  always #20 clk = ~clk;

  fit_tile dut (
    .clk              (clk),
    .rst_n            (1'b1),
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
    .setting_cut      ('0),
    .setting_radius   ('0),
    .refit_valid      (),
    .refit_context    (),
    .refit_mask       (),
    .res_valid        (),
    .res_tag          (),
    .res_mask         (),
    .res_refit        (),
    .res_intercept    (),
    .res_slope        (),
    .res_time         (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors != 0) begin
      $error("scan: %0d mismatches", errors);
    end else begin
      $display("scan: PASS, %0d chains shift intact", CHAINS);
    end
    $finish;
  end

endmodule
