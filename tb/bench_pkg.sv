// ---------------------------------------------------------------
// bench_pkg.sv : testbench random source, scoreboard and scenes
// ---------------------------------------------------------------
package bench_pkg;

  import fitter_pkg::*;
  import fitter_model_pkg::*;

  // ===============================================================
  // Error count shared by the bench modules
  // ===============================================================
  int error_count = 0;
  string first_error = "";

  function automatic void bench_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("[%0t] ERROR %s", $time, message);
  endfunction

  // ===============================================================
  // Random source
  // ===============================================================
  // Own generator, so that every simulator draws the same traffic from a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      for (int step = 0; step < 4; step++) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    // True with probability numerator / denominator
    function bit chance(int numerator, int denominator);
      return range(0, denominator - 1) < numerator;
    endfunction
  endclass

  // ===============================================================
  // Hit source items and window scenes
  // ===============================================================
  typedef struct packed {
    logic [15:0] gap;
    logic        marker;
    logic [31:0] data;
  } source_item_t;

  // Arrays of queues have a power-of-two size, because Verilator 5.046 applies
  // queue methods to a blank copy when the index is a variable and the array
  // size is not a power of two.
  localparam int QUEUE_SLOTS = 8;

  class window_scene;
    int number;
    source_item_t items [QUEUE_SLOTS][$];
    int hits [LAYERS];

    function new(int window_number);
      number = window_number & 255;
      for (int layer = 0; layer < LAYERS; layer++) hits[layer] = 0;
    endfunction

    function void add_hit(int layer, logic [31:0] data, int gap = 0);
      source_item_t item;
      item.gap = 16'(gap);
      item.marker = 1'b0;
      item.data = data;
      items[layer].push_back(item);
      hits[layer]++;
    endfunction

    // Delay the first hit of the shorter layers, so that all markers leave together
    function void align_ends();
      int most;
      source_item_t item;
      most = 0;
      for (int layer = 0; layer < LAYERS; layer++) if (items[layer].size() > most) most = items[layer].size();
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (items[layer].size() == 0 || items[layer].size() == most) continue;
        item = items[layer][0];
        item.gap = 16'(most - items[layer].size());
        items[layer][0] = item;
      end
    endfunction

    function void close(int gap = 0);
      source_item_t item;
      item.gap = 16'(gap);
      item.marker = 1'b1;
      item.data = 32'(number);
      for (int layer = 0; layer < LAYERS; layer++) items[layer].push_back(item);
    endfunction
  endclass

  // Hit word for a wanted position and time, inverting the conditioner
  function automatic logic [31:0] encode_hit(int strip, int position, int hit_time, int velocity, int offset);
    int difference;
    int mean;
    int time_a;
    int time_b;
    difference = (velocity == 0) ? 0 : (position * 256) / velocity;
    mean = hit_time + offset;
    if (difference >= 0) begin
      time_a = mean + (difference + 1) / 2;
      time_b = time_a - difference;
    end else begin
      time_b = mean + (1 - difference) / 2;
      time_a = time_b + difference;
    end
    if (time_a < 0) time_a = 0;
    if (time_a > 8191) time_a = 8191;
    if (time_b < 0) time_b = 0;
    if (time_b > 8191) time_b = 8191;
    return {STRIP_BITS'(strip), TDC_BITS'(time_a), TDC_BITS'(time_b)};
  endfunction

  // ===============================================================
  // Scoreboard keyed by window and candidate index
  // ===============================================================
  function automatic string describe_word(logic [TRACK_BITS-1:0] word);
    return $sformatf("%016h (intercept %0d slope %0d time %0d mask %02h refit %0d index %0d window %0d)",
                     word, $signed(word[63:48]), $signed(word[47:32]), $signed(word[31:16]),
                     word[15:10], word[9], word[8:4], word[3:0]);
  endfunction

  class scoreboard;
    fit_result waiting [$];
    int expected_count;
    int received_count;
    int received_since_reset;
    int refit_count;
    int lost_to_reset;
    longint worst_latency;
    longint last_receive_cycle;

    function new();
      expected_count = 0;
      received_count = 0;
      received_since_reset = 0;
      refit_count = 0;
      lost_to_reset = 0;
      worst_latency = 0;
      last_receive_cycle = 0;
    endfunction

    function void expect_result(fit_result result);
      waiting.push_back(result);
      expected_count++;
    endfunction

    // rst_n: words in flight are lost
    function void flush();
      lost_to_reset += waiting.size();
      waiting.delete();
      received_since_reset = 0;
    endfunction

    function void receive(logic [TRACK_BITS-1:0] word, longint cycle);
      int match;
      int same_key;
      longint latency;
      match = -1;
      same_key = -1;
      received_count++;
      received_since_reset++;
      last_receive_cycle = cycle;
      if (word[9]) refit_count++;
      for (int entry = 0; entry < waiting.size(); entry++) begin
        if (waiting[entry].word[8:0] == word[8:0]) begin
          if (same_key < 0) same_key = entry;
          if (waiting[entry].word == word) begin
            match = entry;
            break;
          end
        end
      end
      if (match >= 0) begin
        latency = cycle - waiting[match].ready_cycle;
        if (latency > worst_latency) worst_latency = latency;
        waiting.delete(match);
      end else if (same_key >= 0) begin
        bench_error($sformatf("window %0d index %0d: expected %s, seen %s", waiting[same_key].window,
                              waiting[same_key].index, describe_word(waiting[same_key].word), describe_word(word)));
        waiting.delete(same_key);
      end else begin
        bench_error($sformatf("track word with no candidate outstanding: %s", describe_word(word)));
      end
    endfunction

    function int outstanding();
      return waiting.size();
    endfunction

    function void report_outstanding();
      for (int entry = 0; entry < waiting.size() && entry < 8; entry++) begin
        bench_error($sformatf("window %0d index %0d never left: %s", waiting[entry].window, waiting[entry].index,
                              describe_word(waiting[entry].word)));
      end
    endfunction
  endclass

endpackage
