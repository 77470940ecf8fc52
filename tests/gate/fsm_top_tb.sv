// ---------------------------------------------------------------
// fsm_top_tb.sv : unused state codes of the top level
// ---------------------------------------------------------------
`timescale 1ns/10ps
module fsm_top_tb;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;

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
  logic        trk_ready  = 1'b1;

  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [23:0] scan_in    = '0;
  logic [23:0] scan_out;

  // Compute and slow-control clocks
  initial clk = 1'b0;
  always #3.65 clk = ~clk;

  initial cfg_clk = 1'b0;
  always #12.5 cfg_clk = ~cfg_clk;

  rpc_fitter dut (.*);

  `include "states.svh"

  // Control outputs must stay low and known, the rest unchanged
  localparam int CONTROL_BITS = 9;
  localparam int DATA_BITS    = 120;

  logic [CONTROL_BITS-1:0] control;
  logic [DATA_BITS-1:0]    data;

  assign control = {hit0_ready, hit1_ready, hit2_ready, hit3_ready, hit4_ready, hit5_ready,
                    trk_valid, reg_ack, reg_err};
  assign data    = {trk_data, reg_rdata, scan_out};

  task automatic wait_edge(input int clock);
    if (clock == 0) begin
      @(negedge clk);
    end else begin
      @(negedge cfg_clk);
    end
  endtask

  // Both resets at the length that the interface asks for
  task automatic reset_all();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  `include "fsm_check.svh"

endmodule
