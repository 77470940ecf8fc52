// ---------------------------------------------------------------
// output_merger.sv : result queues and track-word skid buffer
// ---------------------------------------------------------------
module output_merger
  import fitter_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_port_n,
  input  logic                              scan_en,
  input  logic                              stall,

  input  logic [TILES-1:0]                  res_valid,
  input  logic [TILES-1:0][TAG_BITS-1:0]    res_tag,
  input  logic [TILES-1:0][LAYERS-1:0]      res_mask,
  input  logic [TILES-1:0]                  res_refit,
  input  logic [TILES-1:0][OUT_BITS-1:0]    res_intercept,
  input  logic [TILES-1:0][OUT_BITS-1:0]    res_slope,
  input  logic [TILES-1:0][OUT_BITS-1:0]    res_time,

  output logic [TRACK_BITS-1:0]             trk_data,
  output logic                              trk_valid,
  input  logic                              trk_ready,

  output logic [TILES-1:0]                  credit_return,
  output logic                              track_sent,
  output logic                              output_empty
);

  localparam int TILE_BITS  = $clog2(TILES);
  localparam int QUEUE_BITS = $clog2(CONTEXTS);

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
  // Result capture
  // ---------------------------------------------------------------

  logic [TILES-1:0]                 capture_valid;
  logic [TILES-1:0][TRACK_BITS-1:0] capture_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= res_valid;
    end
  end

  // Track word: window keeps tag bits 8:5, index tag bits 4:0
  always_ff @(posedge gclk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      capture_word[tile] <= {res_intercept[tile],
                             res_slope[tile],
                             res_time[tile],
                             res_mask[tile],
                             res_refit[tile],
                             res_tag[tile][INDEX_BITS-1:0],
                             res_tag[tile][INDEX_BITS+3:INDEX_BITS]};
    end
  end

  // ---------------------------------------------------------------
  // Per-tile queues
  // ---------------------------------------------------------------

  // Credits bound each queue to CONTEXTS entries, so a push never
  // finds it full.
  //
  // The non-empty flags, the round-robin grant and a one-hot selection of
  // the head entry are registers of their own, loaded with the values that
  // the counts, the pointer and the read pointers take at the same edge, so
  // that each always equals its decode from those. The selection has one
  // copy for each quarter of the word to bound its fan-out. The control
  // registers take the stall as an enable on the free-running clock, since
  // the merger's gated tree launched them 0.32 ns after the capture clock of
  // trk_data. Run 017's sign-off timed the decode in line, from queue_count
  // through the flags and the grant into the 32-to-1 selection, at
  // +0.020 ns (queue_count[1] to trk_data[48], slow corner), its worst
  // path. No cycle is added.
  localparam int ENTRIES       = TILES * CONTEXTS;
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS     = TRACK_BITS / SELECT_COPIES;

  logic [TILES-1:0][CONTEXTS-1:0][TRACK_BITS-1:0] queue;
  logic [TILES-1:0][QUEUE_BITS-1:0]               queue_write;
  logic [TILES-1:0][QUEUE_BITS-1:0]               queue_read;
  logic [TILES-1:0][QUEUE_BITS-1:0]               read_next;
  logic [TILES-1:0][QUEUE_BITS:0]                 queue_count;
  logic [TILES-1:0][QUEUE_BITS:0]                 count_next;
  logic [TILES-1:0]                               queue_nonempty;
  logic [TILES-1:0]                               nonempty_next;
  logic [TILES-1:0]                               grant;
  logic [TILES-1:0]                               grant_next;
  logic [TILE_BITS-1:0]                           pointer;
  logic [TILE_BITS-1:0]                           pointer_next;
  logic [ENTRIES-1:0]                             select_next;
  logic [SELECT_COPIES-1:0][ENTRIES-1:0]          select;
  logic [TRACK_BITS-1:0]                          head;
  logic                                           spare_valid;
  logic                                           pop;

  assign pop = (|queue_nonempty) & ~spare_valid & ~stall;

  always_comb begin
    pointer_next = pointer;
    for (int tile = 0; tile < TILES; tile++) begin
      count_next[tile] = queue_count[tile];
      read_next[tile]  = queue_read[tile];
      if (capture_valid[tile] && !(pop && grant[tile])) begin
        count_next[tile] = queue_count[tile] + 1'b1;
      end else if (!capture_valid[tile] && pop && grant[tile]) begin
        count_next[tile] = queue_count[tile] - 1'b1;
      end
      nonempty_next[tile] = count_next[tile] != '0;
      if (pop && grant[tile]) begin
        read_next[tile] = queue_read[tile] + 1'b1;
        pointer_next    = TILE_BITS'(tile + 1);
      end
    end
    grant_next = first_from(nonempty_next, pointer_next);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        select_next[tile * CONTEXTS + slot] = grant_next[tile] && read_next[tile] == QUEUE_BITS'(slot);
      end
    end
  end

  always_comb begin
    head = '0;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (select[copy][entry]) begin
          head[copy * COPY_BITS +: COPY_BITS] = queue[entry / CONTEXTS][entry % CONTEXTS][copy * COPY_BITS +: COPY_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read     <= '0;
      queue_count    <= '0;
      queue_nonempty <= '0;
      grant          <= '0;
      select         <= '0;
      pointer        <= '0;
      credit_return  <= '0;
    end else if (!stall) begin
      queue_read     <= read_next;
      queue_count    <= count_next;
      queue_nonempty <= nonempty_next;
      grant          <= grant_next;
      select         <= {SELECT_COPIES{select_next}};
      pointer        <= pointer_next;
      credit_return  <= pop ? grant : '0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (capture_valid[tile]) begin
          queue_write[tile] <= queue_write[tile] + 1'b1;
        end
      end
    end
  end

  // Each entry has its own clock gate in place of a load multiplexer
  // on every bit. The gate also takes the stall.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_queue
    for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_entry
      logic                  gclk_entry;
      logic [TRACK_BITS-1:0] word;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (~stall & capture_valid[tile] & (queue_write[tile] == QUEUE_BITS'(slot))),
        .test_enable (scan_en),
        .gclk        (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        word <= capture_word[tile];
      end

      assign queue[tile][slot] = word;
    end
  end

  // ---------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------

  // Never stalls. The valids are on the port reset so that trk_valid
  // falls as soon as rst_n does. The spare entry loads on every pop,
  // which keeps trk_ready off its 64 enables.
  logic                  output_load;
  logic [TRACK_BITS-1:0] spare_data;

  assign output_load = ~trk_valid | trk_ready;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      trk_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_load) begin
      trk_valid   <= spare_valid | pop;
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      trk_data <= '0;
    end else if (output_load && spare_valid) begin
      trk_data <= spare_data;
    end else if (output_load && pop) begin
      trk_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      spare_data <= head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_sent <= 1'b0;
    end else begin
      track_sent <= trk_valid & trk_ready;
    end
  end

  // ---------------------------------------------------------------
  // Drain status
  // ---------------------------------------------------------------

  always_comb begin
    output_empty = ~trk_valid & ~spare_valid & ~(|capture_valid);
    for (int tile = 0; tile < TILES; tile++) begin
      output_empty = output_empty & ~queue_nonempty[tile];
    end
  end

endmodule
