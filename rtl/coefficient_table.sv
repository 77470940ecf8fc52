// ---------------------------------------------------------------
// coefficient_table.sv : four coefficient SRAMs and register access
// ---------------------------------------------------------------
module coefficient_table
  import fitter_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall,

  input  logic                read_valid,
  input  logic [LAYERS-1:0]   read_mask,

  input  logic                access_start,
  input  logic                access_write,
  input  logic [5:0]          access_row,
  input  logic [2:0]          access_word,
  input  logic [31:0]         access_wdata,
  output logic                access_done,
  output logic [31:0]         access_rdata,

  input  logic [ROW_BITS-1:0] row_capture,
  output logic [ROW_BITS-1:0] sram_rdata
);

  localparam int MACROS     = ROW_BITS / 64;
  localparam int ADDR_BITS  = $clog2(ROW_BITS / 32);
  localparam int READ_DELAY = 3;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------
  // SRAM pin registers
  // ---------------------------------------------------------------

  // No reset here. The enables follow dispatcher and register-file
  // logic, which is reset at a clock edge, so an access under way
  // always completes with stable pins.
  logic [MACROS-1:0] pin_enable;
  logic              pin_write;
  logic [5:0]        pin_addr;
  logic [63:0]       pin_wdata;
  logic [63:0]       pin_wmask;
  logic [MACROS-1:0] write_select;

  always_comb begin
    write_select = '0;
    write_select[access_word[ADDR_BITS-1:1]] = 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (access_start) begin
      pin_enable <= access_write ? write_select : '1;
      pin_write  <= access_write;
      pin_addr   <= access_row;
      pin_wdata  <= {access_wdata, access_wdata};
      pin_wmask  <= access_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      pin_enable <= {MACROS{read_valid}};
      pin_write  <= 1'b0;
      pin_addr   <= read_mask;
    end
  end

  // ---------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------

  // The stall cuts the enable. Read data then holds while the strip is
  // frozen, and the macro output acts as one pipeline register.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sram_coef u_sram (
      .clk   (clk),
      .enable (pin_enable[macro] & ~stall),
      .write (pin_write),
      .addr  (pin_addr),
      .wdata (pin_wdata),
      .wmask (pin_wmask),
      .rdata (sram_rdata[64*macro +: 64])
    );
  end

  // ---------------------------------------------------------------
  // Register access sequencing
  // ---------------------------------------------------------------

  logic [READ_DELAY-1:0] access_pending;
  logic [2:0]            access_word_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= '0;
    end else begin
      access_pending <= {access_pending[READ_DELAY-2:0], access_start};
    end
  end

  always_ff @(posedge gclk) begin
    if (access_start) begin
      access_word_q <= access_word;
    end
  end

  assign access_done  = access_pending[READ_DELAY-1];
  assign access_rdata = row_capture[32*access_word_q +: 32];

endmodule
