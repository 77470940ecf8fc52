// ---------------------------------------------------------------
// builder_search.sv : nearest cluster search of one layer
// ---------------------------------------------------------------
module builder_search
  import fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   stall,

  input  logic [POS_BITS-1:0]    road_position,

  input  logic                   next_valid,
  input  logic [2:0]             next_slot,
  input  logic [5:0]             next_count,
  input  logic [5:0]             next_start,
  input  logic                   window_finished,
  input  logic [3:0]             oldest_sequence,
  output logic [3:0]             engine_sequence,
  output logic                   engine_active,

  input  logic                   seed_valid,
  input  logic [3:0]             seed_sequence,
  input  logic [STRIP_BITS-1:0]  seed_low,
  input  logic [STRIP_BITS:0]    seed_high,
  input  logic [POS_BITS-1:0]    seed_position,
  input  logic                   advance,
  output logic                   done,

  input  logic                   first_seed_valid,
  input  logic [3:0]             first_seed_sequence,
  input  logic [STRIP_BITS-1:0]  first_seed_low,

  output logic [2:0]             lookup_slot,
  input  logic [63:0]            lookup_strips,

  output logic                   rd_enable,
  output logic [7:0]             rd_addr,
  input  logic [RECORD_BITS-1:0] rd_data,

  output logic [7:0]             free_mask,

  output logic                   chosen_valid,
  output logic [POS_BITS-1:0]    chosen_position,
  output logic [TIME_BITS-1:0]   chosen_time,

  output logic                   idle
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------

  logic [2:0] slot;
  logic [5:0] count;
  logic [5:0] index;

  assign engine_active = (index < count);

  // ---------------------------------------------------------------
  // Strip map of the window and its group indexes
  // ---------------------------------------------------------------

  // One bit a strip marks the centre of each record. Records lie in strip
  // order with at most one centre a strip, so a record's index is the
  // number of marked strips below its own. The map is the clusterer's own,
  // read through the engine's slot. The group indexes are summed a cycle
  // after the engine moves to a window, and no skip is made before then.
  // The slot is freed once its last read has issued, and the engine keeps
  // reading the map until it moves on. The first record of a new window in
  // that slot is written no earlier than four cycles after the free, when
  // the last read has landed, so no road count of a read in flight comes
  // from the new window's map.
  logic [63:0] strip_map;
  logic [5:0]  group_first [8];
  logic        map_ready;

  assign strip_map = (count == 6'd0) ? '0 : lookup_strips;

  logic [3:0]  group_size  [8];
  logic [5:0]  group_sum   [8];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_size[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_size[group] = group_size[group] + {3'd0, strip_map[group*8 + bit_index]};
      end
    end
    group_sum[0] = '0;
    for (int group = 1; group < 8; group++) begin
      group_sum[group] = group_sum[group-1] + {2'd0, group_size[group-1]};
    end
  end

  // Index of the first record at or above a strip
  function automatic logic [5:0] records_below(
    input logic [STRIP_BITS-1:0] strip,
    input logic [63:0]           map,
    input logic [5:0]            first [8]
  );
    logic [7:0] part;
    logic [5:0] total;
    part  = map[strip[5:3]*8 +: 8] & ((8'd1 << strip[2:0]) - 8'd1);
    total = first[strip[5:3]];
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      total = total + {5'd0, part[bit_index]};
    end
    return total;
  endfunction

  // ---------------------------------------------------------------
  // Skip to the first record of the road
  // ---------------------------------------------------------------

  logic                  early_match;
  logic                  seed_match;
  logic [STRIP_BITS-1:0] skip_low;
  logic [5:0]            road_start;
  logic                  seek;
  logic                  jump;
  logic                  index_last;
  logic                  road_empty;
  logic                  road_last;

  // The first seed of a window is used as soon as it is read, ahead of the queue
  assign early_match = first_seed_valid & (first_seed_sequence == engine_sequence) & engine_active;
  assign seed_match  = seed_valid & (seed_sequence == engine_sequence) & engine_active;
  assign skip_low    = early_match ? first_seed_low : seed_low;
  assign road_start  = records_below(skip_low, strip_map, group_first);
  assign seek        = (early_match | seed_match) & map_ready & (index < road_start);
  assign index_last  = (index + 6'd1 == count);
  assign road_empty  = (road_start >= count);
  assign road_last   = (road_start + 6'd1 == count);

  // Records left once the last seed of the window has been searched are not read
  assign jump        = engine_active & (window_finished | seek);

  // ---------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------

  logic       address_valid;
  logic [3:0] address_sequence;
  logic       read_valid;
  logic [3:0] read_sequence;
  logic       capture_valid;
  logic [3:0] capture_sequence;
  logic [RECORD_BITS-1:3] capture_data;
  logic [5:0] address_index;
  logic [5:0] read_index;
  logic [5:0] capture_index;

  logic kill_address;
  logic kill_read;
  logic kill_capture;

  assign kill_address = jump & (address_sequence == engine_sequence);
  assign kill_read    = jump & (read_sequence == engine_sequence);
  assign kill_capture = jump & (capture_sequence == engine_sequence);

  // ---------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------

  logic                  entry_valid    [DEPTH];
  logic [3:0]            entry_sequence [DEPTH];
  logic [STRIP_BITS-1:0] entry_strip    [DEPTH];
  logic [POS_BITS-1:0]   entry_position [DEPTH];
  logic [TIME_BITS-1:0]  entry_time     [DEPTH];

  logic [3:0] entry_offset [DEPTH];
  logic       entry_same   [DEPTH];
  logic       entry_newer  [DEPTH];
  logic       entry_older  [DEPTH];

  // Windows are tagged by their place in the queue, modulo 16. Entries left over
  // from earlier windows sit at the head and are never more than eight behind.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_offset[i] = entry_sequence[i] - seed_sequence;
      entry_same[i]   = (entry_offset[i] == 4'd0);
      entry_newer[i]  = (entry_offset[i] != 4'd0) & ~entry_offset[i][3];
      entry_older[i]  = entry_offset[i][3];
    end
  end

  // Occupancy, counting reads in flight
  logic [3:0] occupancy;

  always_comb begin
    occupancy = {3'd0, address_valid} + {3'd0, read_valid} + {3'd0, capture_valid};
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + {3'd0, entry_valid[i]};
    end
  end

  logic pop;

  // Entries of windows that have left the queue go without waiting for a seed
  logic [3:0] head_age;
  logic       head_stale;

  assign head_age   = entry_sequence[0] - oldest_sequence;
  assign head_stale = head_age[3];

  assign pop = entry_valid[0]
             & (head_stale
                | (seed_valid & (entry_older[0] | (entry_same[0] & (entry_strip[0] < seed_low)))));

  // ---------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------

  logic       switch_window;
  logic [5:0] issue_base;
  logic       base_below;
  logic       base_last;
  logic [5:0] count_after;
  logic [2:0] slot_after;
  logic       room;
  logic       issue;
  logic       leave;

  assign switch_window = ~engine_active & next_valid;
  assign count_after   = switch_window ? next_count : count;
  assign slot_after    = switch_window ? next_slot : slot;
  assign room          = (occupancy - {3'd0, pop}) < 4'(DEPTH);
  assign lookup_slot   = slot;

  always_comb begin
    if (switch_window) begin
      issue_base = next_start;
      base_below = (next_start < next_count);
      base_last  = (next_start + 6'd1 == next_count);
    end else if (window_finished && engine_active) begin
      issue_base = count;
      base_below = 1'b0;
      base_last  = 1'b0;
    end else if (seek) begin
      issue_base = road_start;
      base_below = ~road_empty;
      base_last  = road_last;
    end else begin
      issue_base = index;
      base_below = engine_active;
      base_last  = index_last;
    end
  end

  assign issue = room & base_below;

  // A slot is freed once its last read has been issued
  assign leave = (switch_window | engine_active) & (~base_below | (issue & base_last));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot            <= '0;
      count           <= '0;
      index           <= '0;
      engine_sequence <= 4'hf;
    end else begin
      slot  <= slot_after;
      count <= count_after;
      index <= issue_base + {5'd0, issue};
      if (switch_window) begin
        engine_sequence <= engine_sequence + 4'd1;
      end
    end
  end

  // Group indexes a cycle after the engine moves to a window
  logic map_copied;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_copied <= 1'b0;
      map_ready  <= 1'b0;
    end else begin
      map_copied <= switch_window;
      map_ready  <= ~switch_window & (map_ready | map_copied);
    end
  end

  always_ff @(posedge clk) begin
    if (map_copied) begin
      for (int group = 0; group < 8; group++) begin
        group_first[group] <= group_sum[group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_mask <= '0;
    end else begin
      free_mask <= leave ? (8'd1 << slot_after) : 8'd0;
    end
  end

  // Store pins have no reset. The enable clears on the first edge of the reset.
  logic read_enable;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_enable <= 1'b0;
      rd_addr     <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        rd_addr <= {slot_after, issue_base[4:0]};
      end
    end
  end

  // No read in a stalled cycle, so the store output keeps the held stage
  assign rd_enable = read_enable & ~stall;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      address_valid <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      read_valid    <= address_valid & ~kill_address;
      capture_valid <= read_valid & ~kill_read;
    end
  end

  always_ff @(posedge clk) begin
    address_sequence <= switch_window ? engine_sequence + 4'd1 : engine_sequence;
    address_index    <= issue_base;
    read_sequence    <= address_sequence;
    read_index       <= address_index;
    capture_sequence <= read_sequence;
    capture_index    <= read_index;
  end

  // Capture right at the store output
  always_ff @(posedge clk) begin
    capture_data <= rd_data[RECORD_BITS-1:3];
  end

  // ---------------------------------------------------------------
  // Buffer update: flush on a skip, pop the head, push the capture
  // ---------------------------------------------------------------

  logic                  keep_valid [DEPTH];
  logic                  shift_valid [DEPTH];
  logic                  push_here  [DEPTH];
  logic                  push;

  assign push = capture_valid & ~kill_capture;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep_valid[i] = entry_valid[i] & ~(jump & (entry_sequence[i] == engine_sequence));
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shift_valid[i] = pop ? 1'b0 : keep_valid[i];
      end else begin
        shift_valid[i] = pop ? keep_valid[i+1] : keep_valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = push & ~shift_valid[i];
      end else begin
        push_here[i] = push & ~shift_valid[i] & shift_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= shift_valid[i] | push_here[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_here[i]) begin
        entry_sequence[i] <= capture_sequence;
        entry_strip[i]    <= capture_data[8:3];
        entry_position[i] <= capture_data[31:20];
        entry_time[i]     <= capture_data[19:9];
      end else if (pop && i < DEPTH - 1) begin
        entry_sequence[i] <= entry_sequence[i+1];
        entry_strip[i]    <= entry_strip[i+1];
        entry_position[i] <= entry_position[i+1];
        entry_time[i]     <= entry_time[i+1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Road test of the buffered records against the seed
  // ---------------------------------------------------------------

  logic [POS_BITS:0] step        [DEPTH];
  logic [POS_BITS:0] distance    [DEPTH];
  logic              candidate   [DEPTH];
  logic              terminator  [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      step[i]     = {entry_position[i][POS_BITS-1], entry_position[i]}
                  - {seed_position[POS_BITS-1], seed_position};
      distance[i] = step[i][POS_BITS] ? -step[i] : step[i];
      candidate[i] = entry_valid[i] & entry_same[i]
                   & (entry_strip[i] >= seed_low)
                   & ({1'b0, entry_strip[i]} <= seed_high)
                   & (distance[i] <= {1'b0, road_position});
      terminator[i] = entry_valid[i]
                    & (entry_newer[i] | (entry_same[i] & ({1'b0, entry_strip[i]} > seed_high)));
    end
  end

  // Every record of the seed's window is in the buffer once its reads have landed
  logic [3:0] engine_offset;
  logic       issued_all;
  logic       in_flight;
  logic       found_end;

  assign engine_offset = engine_sequence - seed_sequence;
  assign issued_all    = (engine_offset == 4'd0) ? ~engine_active
                                                 : (~engine_offset[3]);
  assign in_flight     = (address_valid & (address_sequence == seed_sequence))
                       | (read_valid & (read_sequence == seed_sequence))
                       | (capture_valid & (capture_sequence == seed_sequence));

  always_comb begin
    found_end = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      found_end = found_end | terminator[i];
    end
  end

  // Record indexes of the seed's road, registered from the head of the seed
  // queue. They hold for the seed that stays at the head, and the engine's
  // sequence must still match when they are used.
  logic [5:0] road_first;
  logic [5:0] road_end;
  logic       road_valid;
  logic [5:0] road_first_now;
  logic [5:0] road_end_now;

  assign road_first_now = records_below(seed_low, strip_map, group_first);
  assign road_end_now   = seed_high[STRIP_BITS]
                        ? count
                        : records_below(seed_high[STRIP_BITS-1:0], strip_map, group_first)
                          + {5'd0, strip_map[seed_high[STRIP_BITS-1:0]]};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      road_valid <= 1'b0;
    end else begin
      road_valid <= seed_valid & ~advance & map_ready & ~switch_window
                  & (engine_offset == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    road_first <= road_first_now;
    road_end   <= road_end_now;
  end

  // The road is searched once its records are issued and none is in flight
  logic road_issued;
  logic road_in_flight;
  logic road_done;

  function automatic logic in_road(input logic [5:0] record);
    return (record >= road_first) & (record < road_end);
  endfunction

  assign road_issued    = (road_end <= road_first) | (index >= road_end);
  assign road_in_flight = (address_valid & (address_sequence == seed_sequence) & in_road(address_index))
                        | (read_valid & (read_sequence == seed_sequence) & in_road(read_index))
                        | (capture_valid & (capture_sequence == seed_sequence) & in_road(capture_index));
  assign road_done      = road_valid & (engine_offset == 4'd0) & road_issued & ~road_in_flight;

  assign done = seed_valid & (found_end | (issued_all & ~in_flight) | road_done);

  // ---------------------------------------------------------------
  // Nearest record: pairs now, the rest from the held pairs
  // ---------------------------------------------------------------

  localparam int PAIRS = DEPTH / 2;

  logic                 pair_valid    [PAIRS];
  logic [POS_BITS:0]    pair_distance [PAIRS];
  logic [POS_BITS-1:0]  pair_position [PAIRS];
  logic [TIME_BITS-1:0] pair_time     [PAIRS];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= 1'b0;
      end
    end else if (advance) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= candidate[2*p] | candidate[2*p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (candidate[2*p+1] && (!candidate[2*p] || distance[2*p+1] < distance[2*p])) begin
          pair_distance[p] <= distance[2*p+1];
          pair_position[p] <= entry_position[2*p+1];
          pair_time[p]     <= entry_time[2*p+1];
        end else begin
          pair_distance[p] <= distance[2*p];
          pair_position[p] <= entry_position[2*p];
          pair_time[p]     <= entry_time[2*p];
        end
      end
    end
  end

  logic                 lower_valid;
  logic [POS_BITS:0]    lower_distance;
  logic [POS_BITS-1:0]  lower_position;
  logic [TIME_BITS-1:0] lower_time;
  logic                 upper_valid;
  logic [POS_BITS:0]    upper_distance;
  logic [POS_BITS-1:0]  upper_position;
  logic [TIME_BITS-1:0] upper_time;

  always_comb begin
    lower_valid = pair_valid[0] | pair_valid[1];
    if (pair_valid[1] && (!pair_valid[0] || pair_distance[1] < pair_distance[0])) begin
      lower_distance = pair_distance[1];
      lower_position = pair_position[1];
      lower_time     = pair_time[1];
    end else begin
      lower_distance = pair_distance[0];
      lower_position = pair_position[0];
      lower_time     = pair_time[0];
    end

    upper_valid = pair_valid[2] | pair_valid[3];
    if (pair_valid[3] && (!pair_valid[2] || pair_distance[3] < pair_distance[2])) begin
      upper_distance = pair_distance[3];
      upper_position = pair_position[3];
      upper_time     = pair_time[3];
    end else begin
      upper_distance = pair_distance[2];
      upper_position = pair_position[2];
      upper_time     = pair_time[2];
    end

    chosen_valid = lower_valid | upper_valid;
    if (upper_valid && (!lower_valid || upper_distance < lower_distance)) begin
      chosen_position = upper_position;
      chosen_time     = upper_time;
    end else begin
      chosen_position = lower_position;
      chosen_time     = lower_time;
    end
  end

  assign idle = ~engine_active & ~address_valid & ~read_valid & ~capture_valid
              & (free_mask == 8'd0);

endmodule
