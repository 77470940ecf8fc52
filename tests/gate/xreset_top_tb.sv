// ---------------------------------------------------------------
// xreset_top_tb.sv : control outputs known after reset from X
// ---------------------------------------------------------------
`timescale 1ns/10ps
module xreset_top_tb;

  localparam logic [31:0] BLOCK_ID = 32'h5250_4346;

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

  initial clk = 1'b0;
  always #3.65 clk = ~clk;

  initial cfg_clk = 1'b0;
  always #12.5 cfg_clk = ~cfg_clk;

  rpc_fitter dut (.*);

  // ---------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------
  // The tiles' handshakes are inner nets of the top, read here by name
  logic [8:0] port_control;
  logic [7:0] tile_control;

  assign port_control = {hit0_ready, hit1_ready, hit2_ready, hit3_ready, hit4_ready, hit5_ready,
                         trk_valid, reg_ack, reg_err};
  assign tile_control = {dut.u_tile0.refit_valid, dut.u_tile0.res_valid,
                         dut.u_tile1.refit_valid, dut.u_tile1.res_valid,
                         dut.u_tile2.refit_valid, dut.u_tile2.res_valid,
                         dut.u_tile3.refit_valid, dut.u_tile3.res_valid};

  int    errors      = 0;
  logic  port_armed  = 1'b0;
  logic  tile_armed  = 1'b0;
  logic  in_reset    = 1'b0;
  string phase       = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("xreset: FAIL at %t, %s: %s", $realtime, phase, message);
    end
  endtask

  // Every port control is low from the fall of its reset and never unknown
  // afterwards. The tiles' reset comes from the core reset through one
  // more register, so their controls count from the fourth clk edge.
  always @(negedge clk or negedge cfg_clk) begin
    if (port_armed) begin
      if ($isunknown(port_control)) begin
        fail($sformatf("port controls {hitN_ready, trk_valid, reg_ack, reg_err} = %b", port_control));
      end
    end
    if (tile_armed) begin
      if ($isunknown(tile_control)) begin
        fail($sformatf("tile controls {refit_valid, res_valid} x 4 = %b", tile_control));
      end
    end
    if (port_armed && in_reset && port_control !== '0) begin
      fail($sformatf("port controls %b while in reset, expected all 0", port_control));
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    int waited;

    $timeformat(-9, 2, " ns", 0);

    // Power-up with every register unknown
    repeat (3) @(posedge cfg_clk);
    #3;

    // Both resets at the interface's minimum lengths, off the clock edges
    phase     = "reset";
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #1;
    in_reset   = 1'b1;
    port_armed = 1'b1;
    repeat (4) @(posedge clk);
    tile_armed = 1'b1;
    repeat (5) @(posedge cfg_clk);
    #4;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset  = 1'b0;

    phase = "after reset";
    repeat (40) @(posedge cfg_clk);

    // One read across the handshake
    phase = "ID read";
    @(negedge cfg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 16'h0000;
    waited   = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) begin
      fail("no acknowledge");
    end else if (reg_err !== 1'b0 || reg_rdata !== BLOCK_ID) begin
      fail($sformatf("answer err %b rdata %h, expected 0 and %h", reg_err, reg_rdata, BLOCK_ID));
    end else begin
      $display("xreset: ID read answered after %0d cfg_clk cycles", waited);
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;

    phase = "after the read";
    repeat (20) @(posedge cfg_clk);

    if (errors != 0) begin
      $error("xreset: %0d failures", errors);
    end else begin
      $display("xreset: PASS, no control output unknown from reset on");
    end
    $finish;
  end

endmodule
