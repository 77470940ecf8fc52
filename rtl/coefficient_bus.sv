// ---------------------------------------------------------------
// coefficient_bus.sv : row capture and candidate bus to the tiles
// ---------------------------------------------------------------
module coefficient_bus
  import fitter_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic                                  stall_strip,

  input  logic [TILES-1:0]                      slot_cand_valid,
  input  logic [HITS_BITS-1:0]                  slot_cand_hits,
  input  logic [LAYERS-1:0]                     slot_cand_mask,
  input  logic [TAG_BITS-1:0]                   slot_cand_tag,
  input  logic                                  slot_cand_reuse,
  input  logic [TILES-1:0]                      slot_word_valid,
  input  logic                                  slot_word_refit,
  input  logic [CONTEXT_BITS-1:0]               slot_word_context,

  input  logic [CUT_BITS-1:0]                   residual_cut,
  input  logic [RADII_BITS-1:0]                 radius,

  input  logic [ROW_BITS-1:0]                   sram_rdata,
  output logic [ROW_BITS-1:0]                   row_capture,

  output logic [TILES-1:0]                      fit_cand_valid,
  output logic [TILES-1:0][HITS_BITS-1:0]       fit_cand_hits,
  output logic [TILES-1:0][LAYERS-1:0]          fit_cand_mask,
  output logic [TILES-1:0][TAG_BITS-1:0]        fit_cand_tag,
  output logic [TILES-1:0]                      fit_cand_reuse,
  output logic [TILES-1:0]                      fit_word_valid,
  output logic [TILES-1:0]                      fit_word_refit,
  output logic [TILES-1:0][CONTEXT_BITS-1:0]    fit_word_context,
  output logic [TILES-1:0][WORD_BITS-1:0]       fit_word,
  output logic [TILES-1:0][CUT_BITS-1:0]        setting_cut,
  output logic [TILES-1:0][RADII_BITS-1:0]      setting_radius,
  output logic [TILES-1:0]                      tile_rst_n
);

  // Candidate and word fields travel as one slot
  typedef struct packed {
    logic [HITS_BITS-1:0]    cand_hits;
    logic [LAYERS-1:0]       cand_mask;
    logic [TAG_BITS-1:0]     cand_tag;
    logic                    cand_reuse;
    logic                    word_refit;
    logic [CONTEXT_BITS-1:0] word_context;
  } slot_t;

  slot_t            slot_in;
  slot_t            slot_read;
  slot_t            slot_capture;
  slot_t            slot_strip;
  logic [TILES-1:0] read_cand_valid;
  logic [TILES-1:0] read_word_valid;
  logic [TILES-1:0] capture_cand_valid;
  logic [TILES-1:0] capture_word_valid;
  logic [TILES-1:0] strip_cand_valid;
  logic [TILES-1:0] strip_word_valid;

  assign slot_in.cand_hits    = slot_cand_hits;
  assign slot_in.cand_mask    = slot_cand_mask;
  assign slot_in.cand_tag     = slot_cand_tag;
  assign slot_in.cand_reuse   = slot_cand_reuse;
  assign slot_in.word_refit   = slot_word_refit;
  assign slot_in.word_context = slot_word_context;

  // ---------------------------------------------------------------
  // Table strip
  // ---------------------------------------------------------------

  logic                 gclk_strip;
  logic [WORD_BITS-1:0] strip_word;

  clock_gate u_gate_strip (
    .clk         (clk),
    .enable      (~stall_strip),
    .test_enable (scan_en),
    .gclk        (gclk_strip)
  );

  // Slot delay matches the pin register and the macro read
  always_ff @(posedge gclk_strip or negedge rst_n) begin
    if (!rst_n) begin
      read_cand_valid    <= '0;
      read_word_valid    <= '0;
      capture_cand_valid <= '0;
      capture_word_valid <= '0;
      strip_cand_valid   <= '0;
      strip_word_valid   <= '0;
    end else begin
      read_cand_valid    <= slot_cand_valid;
      read_word_valid    <= slot_word_valid;
      capture_cand_valid <= read_cand_valid;
      capture_word_valid <= read_word_valid;
      strip_cand_valid   <= capture_cand_valid;
      strip_word_valid   <= capture_word_valid;
    end
  end

  // The macro output settles 5.4 ns after the clock at the slow corner,
  // so it goes into the capture register with no logic in between.
  always_ff @(posedge gclk_strip) begin
    slot_read    <= slot_in;
    slot_capture <= slot_read;
    row_capture  <= sram_rdata;
    slot_strip   <= slot_capture;
    strip_word   <= row_capture[WORD_BITS-1:0];
  end

  // ---------------------------------------------------------------
  // Distribution
  // ---------------------------------------------------------------

  // The strip registers drive all four tiles, which register every bus
  // input at their pins. The settings go from the register file to the
  // tiles in the same way.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic reset_copy;

    // The tile's reset leaves a register beside it. It follows the core
    // reset one edge later, and test mode takes the core reset straight
    // through as the synchronizers do.
    always_ff @(posedge clk) begin
      reset_copy <= rst_n;
    end

    assign tile_rst_n[tile] = test_mode ? rst_n : reset_copy;

    assign fit_cand_valid[tile]   = strip_cand_valid[tile];
    assign fit_cand_hits[tile]    = slot_strip.cand_hits;
    assign fit_cand_mask[tile]    = slot_strip.cand_mask;
    assign fit_cand_tag[tile]     = slot_strip.cand_tag;
    assign fit_cand_reuse[tile]   = slot_strip.cand_reuse;
    assign fit_word_valid[tile]   = strip_word_valid[tile];
    assign fit_word_refit[tile]   = slot_strip.word_refit;
    assign fit_word_context[tile] = slot_strip.word_context;
    assign fit_word[tile]         = strip_word;
    assign setting_cut[tile]      = residual_cut;
    assign setting_radius[tile]   = radius;
  end

endmodule
