// ---------------------------------------------------------------
// candidate_builder.sv : window alignment, seed search, stop control
// ---------------------------------------------------------------
module candidate_builder
  import fitter_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_core_n,
  input  logic                            stall,
  input  logic                            scan_en,

  input  logic [1:0]                      road_strips,
  input  logic [POS_BITS-1:0]             road_position,

  input  logic [LAYERS-1:0]               layer_synced,
  input  logic [LAYERS-1:0]               layer_open,
  input  logic [LAYERS*WINDOW_BITS-1:0]   layer_last_window,
  input  logic [LAYERS-1:0]               layer_stopped,
  input  logic [LAYERS-1:0]               input_idle,
  input  logic [LAYERS-1:0]               conditioner_idle,
  input  logic [LAYERS-1:0]               clusterer_idle,
  output logic [WINDOW_BITS-1:0]          stop_target,
  output logic                            stop_target_valid,

  input  logic [LAYERS-1:0]               head_valid,
  input  logic [LAYERS*WINDOW_BITS-1:0]   head_window,
  input  logic [LAYERS*3-1:0]             head_slot,
  input  logic [LAYERS*6-1:0]             head_count,
  input  logic [LAYERS*64-1:0]            head_strips,
  input  logic [LAYERS*STRIP_BITS-1:0]    head_low_strip,
  output logic [LAYERS-1:0]               take,
  output logic [LAYERS*8-1:0]             free_mask,

  output logic [LAYERS*3-1:0]             lookup_slot,
  input  logic [LAYERS*64-1:0]            lookup_strips,

  output logic [LAYERS-1:0]               rd_enable,
  output logic [LAYERS*8-1:0]             rd_addr,
  input  logic [LAYERS*RECORD_BITS-1:0]   rd_data,

  output logic                            cand_valid,
  input  logic                            cand_ready,
  output logic [HITS_BITS-1:0]            cand_hits,
  output logic [LAYERS-1:0]               cand_mask,
  output logic [TAG_BITS-1:0]             cand_tag,

  output logic                            seed_drop,
  output logic                            window_drop,
  output logic                            front_drained
);

  localparam int QUEUE = 3;

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------
  // Stop target over the layers
  // ---------------------------------------------------------------

  function automatic logic [WINDOW_BITS-1:0] later_window(
    input logic [WINDOW_BITS-1:0] first,
    input logic [WINDOW_BITS-1:0] second
  );
    logic [WINDOW_BITS-1:0] distance;
    distance = second - first;
    if (distance != '0 && !distance[WINDOW_BITS-1]) begin
      return second;
    end
    return first;
  endfunction

  logic                   effective_valid [LAYERS];
  logic [WINDOW_BITS-1:0] effective_window [LAYERS];

  // A layer that has accepted part of a later window counts one window further
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        effective_valid[layer]  <= 1'b0;
        effective_window[layer] <= '0;
      end
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        effective_valid[layer]  <= layer_synced[layer];
        effective_window[layer] <= layer_last_window[layer*WINDOW_BITS +: WINDOW_BITS]
                                 + {7'd0, layer_open[layer]};
      end
    end
  end

  logic                   pair_valid       [3];
  logic [WINDOW_BITS-1:0] pair_window      [3];
  logic                   pair_valid_q     [3];
  logic [WINDOW_BITS-1:0] pair_window_q    [3];
  logic                   quad_valid;
  logic [WINDOW_BITS-1:0] quad_window;
  logic                   target_valid_next;
  logic [WINDOW_BITS-1:0] target_next;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_valid[pair] = effective_valid[2*pair] | effective_valid[2*pair+1];
      if (!effective_valid[2*pair]) begin
        pair_window[pair] = effective_window[2*pair+1];
      end else if (!effective_valid[2*pair+1]) begin
        pair_window[pair] = effective_window[2*pair];
      end else begin
        pair_window[pair] = later_window(effective_window[2*pair], effective_window[2*pair+1]);
      end
    end
  end

  // A target a few cycles old is never ahead of the true one, so a layer can only stop early
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int pair = 0; pair < 3; pair++) begin
        pair_valid_q[pair]  <= 1'b0;
        pair_window_q[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 3; pair++) begin
        pair_valid_q[pair]  <= pair_valid[pair];
        pair_window_q[pair] <= pair_window[pair];
      end
    end
  end

  always_comb begin
    quad_valid = pair_valid_q[0] | pair_valid_q[1];
    if (!pair_valid_q[0]) begin
      quad_window = pair_window_q[1];
    end else if (!pair_valid_q[1]) begin
      quad_window = pair_window_q[0];
    end else begin
      quad_window = later_window(pair_window_q[0], pair_window_q[1]);
    end

    target_valid_next = quad_valid | pair_valid_q[2];
    if (!quad_valid) begin
      target_next = pair_window_q[2];
    end else if (!pair_valid_q[2]) begin
      target_next = quad_window;
    end else begin
      target_next = later_window(quad_window, pair_window_q[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stop_target       <= '0;
      stop_target_valid <= 1'b0;
    end else begin
      stop_target       <= target_next;
      stop_target_valid <= target_valid_next;
    end
  end

  // ---------------------------------------------------------------
  // Window alignment at the ring heads
  // ---------------------------------------------------------------

  logic [WINDOW_BITS-1:0] head_number [LAYERS];
  logic [2:0]             head_place  [LAYERS];
  logic [5:0]             head_size   [LAYERS];

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      head_number[layer] = head_window[layer*WINDOW_BITS +: WINDOW_BITS];
      head_place[layer]  = head_slot[layer*3 +: 3];
      head_size[layer]   = head_count[layer*6 +: 6];
    end
  end

  // Records of each head below the road of the window's first seed, which
  // no seed of the window can use. Each engine starts its window there.
  logic [STRIP_BITS-1:0] first_low;
  logic [63:0]           below_first;
  logic [5:0]            head_start [LAYERS];
  logic [LAYERS-1:0]     head_filled;

  assign first_low   = (head_low_strip[SEED_LAYER*STRIP_BITS +: STRIP_BITS] > {4'd0, road_strips})
                     ? head_low_strip[SEED_LAYER*STRIP_BITS +: STRIP_BITS] - {4'd0, road_strips} : '0;
  assign below_first = (64'd1 << first_low) - 64'd1;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      head_filled[layer] = (head_count[layer*6 +: 6] != 6'd0);
      head_start[layer]  = '0;
      for (int strip = 0; strip < 63; strip++) begin
        head_start[layer] = head_start[layer]
                          + {5'd0, head_strips[layer*64 + strip] & below_first[strip] & head_filled[layer]};
      end
    end
  end

  // A head is behind when another is 1 to 128 windows ahead. Counting a distance of
  // exactly 128 as behind, which the serial rule leaves open, lets alignment always end.
  logic [LAYERS-1:0] head_behind;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      head_behind[layer] = 1'b0;
      for (int other = 0; other < LAYERS; other++) begin
        logic [WINDOW_BITS-1:0] distance;
        distance = head_number[other] - head_number[layer];
        if (other != layer && distance != '0
            && (!distance[WINDOW_BITS-1] || distance == 8'd128)) begin
          head_behind[layer] = 1'b1;
        end
      end
    end
  end

  // Layers that will close no window up to their last one again. The last window
  // number changes as the end marker is accepted, several cycles before the window
  // reaches the ring, but the layer stays busy from that edge until the window has
  // been taken.
  logic [LAYERS-1:0] layer_passed;

  assign layer_passed = layer_synced & input_idle & conditioner_idle & clusterer_idle;

  // A head is lost when another head is ahead of it as above, or when a passed
  // layer's last window is 0 to 128 windows at or after it
  logic [LAYERS-1:0] head_lost;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      head_lost[layer] = 1'b0;
      for (int other = 0; other < LAYERS; other++) begin
        logic [WINDOW_BITS-1:0] ahead;
        logic [WINDOW_BITS-1:0] passed;
        ahead  = head_number[other] - head_number[layer];
        passed = layer_last_window[other*WINDOW_BITS +: WINDOW_BITS] - head_number[layer];
        if (other != layer && head_valid[other] && ahead != '0
            && (!ahead[WINDOW_BITS-1] || ahead == 8'd128)) begin
          head_lost[layer] = 1'b1;
        end
        if (other != layer && layer_passed[other]
            && (!passed[WINDOW_BITS-1] || passed == 8'd128)) begin
          head_lost[layer] = 1'b1;
        end
      end
      head_lost[layer] = head_lost[layer] & head_valid[layer];
    end
  end

  // The drop decision is registered. A cycle that finds a lost head takes no window,
  // because an aligned window leaves no head lost, so every head that it names is
  // still in place a cycle later. The cycle of a drop is not evaluated, so that each
  // decision sees the heads left by the previous one.
  logic [LAYERS-1:0] lost_pending;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_pending <= '0;
    end else if (|lost_pending) begin
      lost_pending <= '0;
    end else begin
      lost_pending <= head_lost;
    end
  end

  logic              all_heads;
  logic [LAYERS-1:0] drop_layer;
  logic              aligned;
  logic              skip_window;
  logic              queue_window_now;

  logic [1:0]             queue_size;
  logic [3:0]             head_sequence;
  logic                   retire;
  logic [1:0]             size_after_retire;

  assign all_heads = &head_valid;

  // Lowest layer first
  always_comb begin
    drop_layer = '0;
    for (int layer = LAYERS - 1; layer >= 0; layer--) begin
      if (lost_pending[layer]) begin
        drop_layer = '0;
        drop_layer[layer] = 1'b1;
      end
    end
  end

  // A window without a seed record gives no candidate and is freed as it is taken
  assign aligned           = all_heads & ~(|head_behind);
  assign skip_window       = aligned & (head_size[SEED_LAYER] == 6'd0);
  assign size_after_retire = queue_size - {1'b0, retire};
  assign queue_window_now  = aligned & ~skip_window & (size_after_retire < 2'(QUEUE));
  assign take              = drop_layer | {LAYERS{skip_window | queue_window_now}};

  // ---------------------------------------------------------------
  // Queue of taken windows
  // ---------------------------------------------------------------

  logic [2:0]             queue_slot   [QUEUE][LAYERS];
  logic [5:0]             queue_count  [QUEUE][LAYERS];
  logic [5:0]             queue_start  [QUEUE][LAYERS];
  logic [WINDOW_BITS-1:0] queue_number [QUEUE];
  logic [QUEUE-1:0]       queue_finished;

  logic [3:0] engine_sequence [LAYERS];
  logic       engine_active   [LAYERS];
  logic       engine_left     [LAYERS];

  // An engine has left the oldest window once it has issued all of its reads
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [3:0] offset;
      offset = engine_sequence[layer] - head_sequence;
      if (offset == 4'd0) begin
        engine_left[layer] = ~engine_active[layer];
      end else begin
        engine_left[layer] = ~offset[3];
      end
    end
  end

  always_comb begin
    retire = (queue_size != 2'd0) & queue_finished[0];
    for (int layer = 0; layer < LAYERS; layer++) begin
      retire = retire & engine_left[layer];
    end
  end

  logic                   seed_valid;
  logic [3:0]             seed_sequence;
  logic [STRIP_BITS-1:0]  seed_low;
  logic [STRIP_BITS:0]    seed_high;
  logic [POS_BITS-1:0]    seed_position;
  logic [TIME_BITS-1:0]   seed_time;
  logic [INDEX_BITS-1:0]  seed_index;
  logic [WINDOW_BITS-1:0] seed_window;
  logic                   seed_last;
  logic                   advance;

  logic [QUEUE-1:0] finished_now;
  logic [3:0]       seed_offset;

  assign seed_offset = seed_sequence - head_sequence;

  always_comb begin
    finished_now = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (advance && seed_last && seed_offset == 4'(entry)) begin
        finished_now[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_size     <= '0;
      head_sequence  <= '0;
      queue_finished <= '0;
    end else begin
      queue_size <= size_after_retire + {1'b0, queue_window_now};
      if (retire) begin
        head_sequence  <= head_sequence + 4'd1;
        queue_finished <= {1'b0, queue_finished[QUEUE-1:1] | finished_now[QUEUE-1:1]};
      end else begin
        queue_finished <= queue_finished | finished_now;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (queue_window_now && size_after_retire == 2'(entry)) begin
        queue_number[entry] <= head_number[0];
        for (int layer = 0; layer < LAYERS; layer++) begin
          queue_slot[entry][layer]  <= head_place[layer];
          queue_count[entry][layer] <= head_size[layer];
          queue_start[entry][layer] <= head_start[layer];
        end
      end else if (retire && entry < QUEUE - 1) begin
        queue_number[entry] <= queue_number[entry+1];
        for (int layer = 0; layer < LAYERS; layer++) begin
          queue_slot[entry][layer]  <= queue_slot[entry+1][layer];
          queue_count[entry][layer] <= queue_count[entry+1][layer];
          queue_start[entry][layer] <= queue_start[entry+1][layer];
        end
      end
    end
  end

  // Whether the last seed of an engine's window has been searched
  logic window_done [LAYERS];

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [3:0] offset;
      offset = engine_sequence[layer] - head_sequence;
      window_done[layer] = 1'b0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (offset == 4'(entry) && 2'(entry) < queue_size) begin
          window_done[layer] = queue_finished[entry];
        end
      end
    end
  end

  // Each engine walks the queue on its own
  logic                   next_valid  [LAYERS];
  logic [2:0]             next_slot   [LAYERS];
  logic [5:0]             next_count  [LAYERS];
  logic [5:0]             next_start  [LAYERS];
  logic [WINDOW_BITS-1:0] next_number [LAYERS];

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [3:0] offset;
      offset = engine_sequence[layer] + 4'd1 - head_sequence;
      next_valid[layer]  = 1'b0;
      next_slot[layer]   = queue_slot[0][layer];
      next_count[layer]  = queue_count[0][layer];
      next_start[layer]  = queue_start[0][layer];
      next_number[layer] = queue_number[0];
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (offset == 4'(entry)) begin
          next_valid[layer]  = (2'(entry) < queue_size);
          next_slot[layer]   = queue_slot[entry][layer];
          next_count[layer]  = queue_count[entry][layer];
          next_start[layer]  = queue_start[entry][layer];
          next_number[layer] = queue_number[entry];
        end
      end
      // A window taken in this cycle can be started at once
      if (offset == {2'd0, queue_size} && queue_window_now) begin
        next_valid[layer]  = 1'b1;
        next_slot[layer]   = head_place[layer];
        next_count[layer]  = head_size[layer];
        next_start[layer]  = head_start[layer];
        next_number[layer] = head_number[0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Seed layer and the searches of the other layers
  // ---------------------------------------------------------------

  logic                   first_seed_valid;
  logic [3:0]             first_seed_sequence;
  logic [STRIP_BITS-1:0]  first_seed_low;

  logic [7:0]             engine_free     [LAYERS];
  logic                   engine_idle     [LAYERS];
  logic                   search_done     [LAYERS];
  logic                   chosen_valid    [LAYERS];
  logic [POS_BITS-1:0]    chosen_position [LAYERS];
  logic [TIME_BITS-1:0]   chosen_time     [LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    if (layer == SEED_LAYER) begin : g_seed
      builder_seed u_seed (
        .clk                 (gclk),
        .rst_core_n          (rst_core_n),
        .stall               (stall),
        .road_strips         (road_strips),
        .next_valid          (next_valid[layer]),
        .next_slot           (next_slot[layer]),
        .next_count          (next_count[layer]),
        .next_window         (next_number[layer]),
        .engine_sequence     (engine_sequence[layer]),
        .engine_active       (engine_active[layer]),
        .rd_enable           (rd_enable[layer]),
        .rd_addr             (rd_addr[layer*8 +: 8]),
        .rd_data             (rd_data[layer*RECORD_BITS +: RECORD_BITS]),
        .free_mask           (engine_free[layer]),
        .first_seed_valid    (first_seed_valid),
        .first_seed_sequence (first_seed_sequence),
        .first_seed_low      (first_seed_low),
        .seed_valid          (seed_valid),
        .seed_sequence       (seed_sequence),
        .seed_low            (seed_low),
        .seed_high           (seed_high),
        .seed_position       (seed_position),
        .seed_time           (seed_time),
        .seed_index          (seed_index),
        .seed_window         (seed_window),
        .seed_last           (seed_last),
        .advance             (advance),
        .idle                (engine_idle[layer])
      );

      assign lookup_slot[layer*3 +: 3]  = '0;
      assign search_done[layer]         = 1'b1;
      assign chosen_valid[layer]        = 1'b1;
      assign chosen_position[layer]     = '0;
      assign chosen_time[layer]         = '0;
    end else begin : g_search
      builder_search u_search (
        .clk                 (gclk),
        .rst_core_n          (rst_core_n),
        .stall               (stall),
        .road_position       (road_position),
        .next_valid          (next_valid[layer]),
        .next_slot           (next_slot[layer]),
        .next_count          (next_count[layer]),
        .next_start          (next_start[layer]),
        .window_finished     (window_done[layer]),
        .oldest_sequence     (head_sequence),
        .engine_sequence     (engine_sequence[layer]),
        .engine_active       (engine_active[layer]),
        .seed_valid          (seed_valid),
        .seed_sequence       (seed_sequence),
        .seed_low            (seed_low),
        .seed_high           (seed_high),
        .seed_position       (seed_position),
        .advance             (advance),
        .done                (search_done[layer]),
        .first_seed_valid    (first_seed_valid),
        .first_seed_sequence (first_seed_sequence),
        .first_seed_low      (first_seed_low),
        .lookup_slot         (lookup_slot[layer*3 +: 3]),
        .lookup_strips       (lookup_strips[layer*64 +: 64]),
        .rd_enable           (rd_enable[layer]),
        .rd_addr             (rd_addr[layer*8 +: 8]),
        .rd_data             (rd_data[layer*RECORD_BITS +: RECORD_BITS]),
        .free_mask           (engine_free[layer]),
        .chosen_valid        (chosen_valid[layer]),
        .chosen_position     (chosen_position[layer]),
        .chosen_time         (chosen_time[layer]),
        .idle                (engine_idle[layer])
      );
    end
  end

  // Dropped and skipped heads are freed as they are taken
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      free_mask[layer*8 +: 8] = engine_free[layer];
      if (drop_layer[layer] || skip_window) begin
        free_mask[layer*8 +: 8] = engine_free[layer] | (8'd1 << head_place[layer]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Seed advance and candidate assembly
  // ---------------------------------------------------------------

  logic                   result_valid;
  logic [POS_BITS-1:0]    result_position;
  logic [TIME_BITS-1:0]   result_time;
  logic [INDEX_BITS-1:0]  result_index;
  logic [WINDOW_BITS-1:0] result_window;
  logic                   spare_valid;
  logic                   result_move;
  logic                   searches_done;

  always_comb begin
    searches_done = 1'b1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      searches_done = searches_done & search_done[layer];
    end
  end

  assign result_move = result_valid & ~spare_valid;
  assign advance     = seed_valid & searches_done & (~result_valid | ~spare_valid);

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= advance | (result_valid & ~result_move);
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      result_position <= seed_position;
      result_time     <= seed_time;
      result_index    <= seed_index;
      result_window   <= seed_window;
    end
  end

  logic [LAYERS-1:0]    mask;
  logic [HITS_BITS-1:0] hits;
  logic [2:0]           mask_bits;
  logic                 mask_enough;

  always_comb begin
    mask_bits = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer == SEED_LAYER) begin
        mask[layer] = 1'b1;
        hits[layer*HIT_BITS +: HIT_BITS] = {result_position, result_time};
      end else begin
        mask[layer] = chosen_valid[layer];
        hits[layer*HIT_BITS +: HIT_BITS] = chosen_valid[layer]
                                         ? {chosen_position[layer], chosen_time[layer]}
                                         : '0;
      end
      mask_bits = mask_bits + {2'd0, mask[layer]};
    end
  end

  assign mask_enough = (mask_bits >= 3'd3);

  // ---------------------------------------------------------------
  // Candidate output with a spare register
  // ---------------------------------------------------------------

  logic                 candidate_push;
  logic                 output_take;
  logic [HITS_BITS-1:0] spare_hits;
  logic [LAYERS-1:0]    spare_mask;
  logic [TAG_BITS-1:0]  spare_tag;

  assign candidate_push = result_move & mask_enough;
  assign output_take    = cand_valid & cand_ready;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cand_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!cand_valid || output_take) begin
      cand_valid  <= spare_valid | candidate_push;
      spare_valid <= 1'b0;
    end else if (candidate_push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!cand_valid || output_take) begin
      if (spare_valid) begin
        cand_hits <= spare_hits;
        cand_mask <= spare_mask;
        cand_tag  <= spare_tag;
      end else if (candidate_push) begin
        cand_hits <= hits;
        cand_mask <= mask;
        cand_tag  <= {result_window, result_index};
      end
    end else if (candidate_push) begin
      spare_hits <= hits;
      spare_mask <= mask;
      spare_tag  <= {result_window, result_index};
    end
  end

  // ---------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------

  // The pulses run on the free clock and are blocked in a stalled cycle, so the
  // counters, which never stall, see each event once

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seed_drop   <= 1'b0;
      window_drop <= 1'b0;
    end else begin
      seed_drop   <= result_move & ~mask_enough & ~stall;
      window_drop <= (|drop_layer) & ~stall;
    end
  end

  // ---------------------------------------------------------------
  // Drained
  // ---------------------------------------------------------------

  logic builder_idle;
  logic layers_agree;

  always_comb begin
    builder_idle = (queue_size == 2'd0) & ~result_valid & ~cand_valid & ~spare_valid
                 & ~(|head_valid);
    layers_agree = 1'b1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      builder_idle = builder_idle & engine_idle[layer];
      if (layer_synced[layer]
          && (layer_open[layer]
              || layer_last_window[layer*WINDOW_BITS +: WINDOW_BITS] != stop_target)) begin
        layers_agree = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_drained <= 1'b0;
    end else begin
      front_drained <= (&layer_stopped) & layers_agree & (&input_idle)
                     & (&conditioner_idle) & (&clusterer_idle) & builder_idle;
    end
  end

endmodule
