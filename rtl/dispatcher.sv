// ---------------------------------------------------------------
// dispatcher.sv : credits, held words and table-read arbitration
// ---------------------------------------------------------------
module dispatcher
  import fitter_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  stall,

  input  logic                                  cand_valid,
  output logic                                  cand_ready,
  input  logic [HITS_BITS-1:0]                  cand_hits,
  input  logic [LAYERS-1:0]                     cand_mask,
  input  logic [TAG_BITS-1:0]                   cand_tag,

  input  logic [TILES-1:0]                      refit_valid,
  input  logic [TILES-1:0][CONTEXT_BITS-1:0]    refit_context,
  input  logic [TILES-1:0][LAYERS-1:0]          refit_mask,
  input  logic [TILES-1:0]                      credit_return,
  input  logic                                  table_written,

  output logic                                  read_valid,
  output logic [LAYERS-1:0]                     read_mask,

  output logic [TILES-1:0]                      slot_cand_valid,
  output logic [HITS_BITS-1:0]                  slot_cand_hits,
  output logic [LAYERS-1:0]                     slot_cand_mask,
  output logic [TAG_BITS-1:0]                   slot_cand_tag,
  output logic                                  slot_cand_reuse,
  output logic [TILES-1:0]                      slot_word_valid,
  output logic                                  slot_word_refit,
  output logic [CONTEXT_BITS-1:0]               slot_word_context,

  output logic                                  back_empty
);

  localparam int CREDIT_BITS = $clog2(CONTEXTS + 1);
  localparam int TILE_BITS   = $clog2(TILES);
  localparam int REFIT_BITS  = CONTEXT_BITS + LAYERS;

  // ---------------------------------------------------------------
  // Round-robin helpers
  // ---------------------------------------------------------------

  function automatic logic [TILES-1:0] first_from(
    input logic [TILES-1:0]     request,
    input logic [TILE_BITS-1:0] pointer
  );
    logic [TILES-1:0]     grant;
    logic                 found;
    logic [TILE_BITS-1:0] tile;
    grant = '0;
    found = 1'b0;
    for (int step = 0; step < TILES; step++) begin
      tile = pointer + TILE_BITS'(step);
      if (request[tile] && !found) begin
        grant[tile] = 1'b1;
        found       = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [TILE_BITS-1:0] after_grant(
    input logic [TILES-1:0] grant
  );
    logic [TILE_BITS-1:0] next;
    next = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (grant[tile]) begin
        next = TILE_BITS'(tile + 1);
      end
    end
    return next;
  endfunction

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
  // Candidate buffer
  // ---------------------------------------------------------------

  // Two entries written in turn. The data loads only on accept, so
  // the late send decision drives the pointers and not 157 enables.
  typedef struct packed {
    logic [HITS_BITS-1:0] hits;
    logic [LAYERS-1:0]    mask;
    logic [TAG_BITS-1:0]  tag;
  } candidate_t;

  candidate_t [1:0]  entry;
  candidate_t        head;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        held_count;
  logic              head_valid;
  logic              accept;
  logic              send;
  logic [LAYERS-1:0] head_mask;

  assign cand_ready = held_count != 2'd2;
  assign accept     = cand_valid & cand_ready;
  assign head_valid = held_count != 2'd0;
  assign head       = entry[read_slot];
  assign head_mask  = head.mask;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      held_count <= 2'd0;
    end else begin
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (send) begin
        read_slot <= ~read_slot;
      end
      // Code 3 is unused and returns to empty
      if (held_count == 2'd3) begin
        held_count <= 2'd0;
      end else if (accept && !send) begin
        held_count <= held_count + 1'b1;
      end else if (!accept && send) begin
        held_count <= held_count - 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      entry[write_slot] <= {cand_hits, cand_mask, cand_tag};
    end
  end

  // ---------------------------------------------------------------
  // Refit request queues
  // ---------------------------------------------------------------

  logic [TILES-1:0][CONTEXTS-1:0][REFIT_BITS-1:0] refit_store;
  logic [TILES-1:0][CONTEXT_BITS-1:0]             refit_write;
  logic [TILES-1:0][CONTEXT_BITS-1:0]             refit_read;
  logic [TILES-1:0][CONTEXT_BITS:0]               refit_count;
  logic [TILES-1:0]                               refit_pending;
  logic [TILES-1:0]                               refit_grant;
  logic [TILE_BITS-1:0]                           refit_pointer;
  logic                                           refit_go;
  logic [REFIT_BITS-1:0]                          refit_head;
  logic [TILES-1:0]                               refit_push;
  logic [TILES-1:0][REFIT_BITS-1:0]               refit_entry;

  // Requests are registered on arrival because the tiles are placed
  // far from the strip
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      refit_push <= '0;
    end else begin
      refit_push <= refit_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (refit_valid[tile]) begin
        refit_entry[tile] <= {refit_context[tile], refit_mask[tile]};
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      refit_pending[tile] = refit_count[tile] != '0;
    end
  end

  assign refit_grant = first_from(refit_pending, refit_pointer);
  assign refit_go    = |refit_pending;

  always_comb begin
    refit_head = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (refit_grant[tile]) begin
        refit_head = refit_store[tile][refit_read[tile]];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      refit_write   <= '0;
      refit_read    <= '0;
      refit_count   <= '0;
      refit_pointer <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (refit_push[tile]) begin
          refit_write[tile] <= refit_write[tile] + 1'b1;
        end
        if (refit_grant[tile]) begin
          refit_read[tile] <= refit_read[tile] + 1'b1;
        end
        if (refit_push[tile] && !refit_grant[tile]) begin
          refit_count[tile] <= refit_count[tile] + 1'b1;
        end else if (!refit_push[tile] && refit_grant[tile]) begin
          refit_count[tile] <= refit_count[tile] - 1'b1;
        end
      end
      if (refit_go) begin
        refit_pointer <= after_grant(refit_grant);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (refit_push[tile]) begin
        refit_store[tile][refit_write[tile]] <= refit_entry[tile];
      end
    end
  end

  // ---------------------------------------------------------------
  // Tile choice
  // ---------------------------------------------------------------

  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0][LAYERS-1:0]      held_mask;
  logic [TILES-1:0]                  held_valid;
  logic [TILES-1:0]                  has_credit;
  logic [TILES-1:0]                  hit;
  logic [TILES-1:0]                  eligible;
  logic [TILES-1:0]                  chosen;
  logic [TILES-1:0][TILES-1:0]       beats;
  logic [TILE_BITS-1:0]              tile_pointer;
  logic                              reuse;
  logic                              miss;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      has_credit[tile] = credits[tile] != '0;
      hit[tile]        = held_valid[tile] & (held_mask[tile] == head_mask) & has_credit[tile];
    end
  end

  // Most credits first, ties in round-robin order from tile_pointer
  always_comb begin
    logic [TILE_BITS-1:0] rank_tile;
    logic [TILE_BITS-1:0] rank_other;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int other = 0; other < TILES; other++) begin
        rank_tile          = TILE_BITS'(tile) - tile_pointer;
        rank_other         = TILE_BITS'(other) - tile_pointer;
        beats[tile][other] = (credits[tile] > credits[other])
                           | ((credits[tile] == credits[other]) & (rank_tile < rank_other));
      end
    end
  end

  assign reuse    = |hit;
  assign eligible = reuse ? hit : has_credit;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      chosen[tile] = eligible[tile];
      for (int other = 0; other < TILES; other++) begin
        if (other != tile) begin
          chosen[tile] = chosen[tile] & (~eligible[other] | beats[tile][other]);
        end
      end
    end
  end

  // Refit words win the table read over candidate misses
  assign send       = head_valid & (reuse | ((|has_credit) & ~refit_go));
  assign miss       = send & ~reuse;
  assign read_valid = refit_go | miss;
  assign read_mask  = refit_go ? refit_head[LAYERS-1:0] : head_mask;

  // ---------------------------------------------------------------
  // Credits and held words
  // ---------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        credits[tile] <= CREDIT_BITS'(CONTEXTS);
      end
      held_valid   <= '0;
      tile_pointer <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (send && chosen[tile] && !credit_return[tile]) begin
          credits[tile] <= credits[tile] - 1'b1;
        end else if (!(send && chosen[tile]) && credit_return[tile]) begin
          credits[tile] <= credits[tile] + 1'b1;
        end
      end
      if (table_written) begin
        held_valid <= '0;
      end else if (miss) begin
        held_valid <= held_valid | chosen;
      end
      if (send) begin
        tile_pointer <= after_grant(chosen);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (miss && chosen[tile]) begin
        held_mask[tile] <= head_mask;
      end
    end
  end

  // ---------------------------------------------------------------
  // Dispatch slot
  // ---------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cand_valid <= '0;
      slot_word_valid <= '0;
    end else begin
      slot_cand_valid <= send ? chosen : '0;
      if (refit_go) begin
        slot_word_valid <= refit_grant;
      end else begin
        slot_word_valid <= miss ? chosen : '0;
      end
    end
  end

  // Data loads every cycle and is qualified by the valids
  always_ff @(posedge gclk) begin
    slot_cand_hits    <= head.hits;
    slot_cand_mask    <= head.mask;
    slot_cand_tag     <= head.tag;
    slot_cand_reuse   <= reuse;
    slot_word_refit   <= refit_go;
    slot_word_context <= refit_head[REFIT_BITS-1:LAYERS];
  end

  // ---------------------------------------------------------------
  // Drain status
  // ---------------------------------------------------------------

  always_comb begin
    back_empty = ~head_valid & ~refit_go & ~(|refit_push);
    for (int tile = 0; tile < TILES; tile++) begin
      back_empty = back_empty & (credits[tile] == CREDIT_BITS'(CONTEXTS));
    end
  end

endmodule
