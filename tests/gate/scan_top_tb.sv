// ---------------------------------------------------------------
// scan_top_tb.sv : scan shift through the top and its tiles
// ---------------------------------------------------------------
`timescale 1ns/10ps
module scan_top_tb;

  localparam int CHAINS = 24;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n      = 1'b1;
  logic        cfg_rst_n  = 1'b1;

  logic [31:0] hit0_data  = '0;
  logic        hit0_end   = 1'b0;
  logic        hit0_valid = 1'b0;
  logic        hit0_ready;
  logic [31:0] hit1_data  = '0;
  logic        hit1_end   = 1'b0;
  logic        hit1_valid = 1'b0;
  logic        hit1_ready;
  logic [31:0] hit2_data  = '0;
  logic        hit2_end   = 1'b0;
  logic        hit2_valid = 1'b0;
  logic        hit2_ready;
  logic [31:0] hit3_data  = '0;
  logic        hit3_end   = 1'b0;
  logic        hit3_valid = 1'b0;
  logic        hit3_ready;
  logic [31:0] hit4_data  = '0;
  logic        hit4_end   = 1'b0;
  logic        hit4_valid = 1'b0;
  logic        hit4_ready;
  logic [31:0] hit5_data  = '0;
  logic        hit5_end   = 1'b0;
  logic        hit5_valid = 1'b0;
  logic        hit5_ready;

  logic [63:0] trk_data;
  logic        trk_valid;
  logic        trk_ready  = 1'b0;

  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        scan_en    = 1'b1;
  logic        test_mode  = 1'b1;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic        done;
  int          errors;

  // One shift clock, 25 MHz, drives both domains' chains
  initial clk = 1'b1;
  always #20 clk = ~clk;
  assign cfg_clk = clk;

  rpc_fitter dut (.*);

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
