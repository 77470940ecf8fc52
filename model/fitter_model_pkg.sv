// ---------------------------------------------------------------
// fitter_model_pkg.sv : bit-exact reference model of the fitter
// ---------------------------------------------------------------
package fitter_model_pkg;

  import fitter_pkg::*;

  // ===============================================================
  // Register map
  // ===============================================================
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_CLUSTER_WINDOW = 16'h0003;
  localparam logic [15:0] ADDR_ROAD_STRIPS    = 16'h0004;
  localparam logic [15:0] ADDR_ROAD_POSITION  = 16'h0005;
  localparam logic [15:0] ADDR_RESIDUAL_CUT   = 16'h0006;
  localparam logic [15:0] ADDR_VELOCITY       = 16'h0010;
  localparam logic [15:0] ADDR_OFFSET         = 16'h0018;
  localparam logic [15:0] ADDR_RADIUS         = 16'h0020;
  localparam logic [15:0] ADDR_ORDER_DROPS    = 16'h0030;
  localparam logic [15:0] ADDR_CAP_DROPS      = 16'h0038;
  localparam logic [15:0] ADDR_SEED_DROPS     = 16'h0040;
  localparam logic [15:0] ADDR_WINDOW_DROPS   = 16'h0041;
  localparam logic [15:0] ADDR_TRACKS         = 16'h0042;
  localparam logic [15:0] ADDR_TABLE          = 16'h1000;
  localparam logic [15:0] ADDR_TABLE_LAST     = 16'h11FF;

  localparam logic [31:0] ID_VALUE            = 32'h52504346;
  localparam int          COUNTER_MAX         = 65535;
  localparam int          TABLE_ROWS          = 64;
  localparam int          ROW_WORDS           = ROW_BITS / 32;

  typedef enum int {
    REGISTER_UNMAPPED,
    REGISTER_READ_ONLY,
    REGISTER_CONTROL,
    REGISTER_SETTING,
    REGISTER_TABLE
  } register_kind_t;

  localparam int DEFAULT_RADIUS [LAYERS] = '{-320, -192, -64, 64, 192, 320};

  // ===============================================================
  // Arithmetic
  // ===============================================================
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Quotient rounded half away from zero
  function automatic longint divide_round(longint numerator, longint denominator);
    longint quotient;
    if (denominator == 0) return 0;
    quotient = (2 * magnitude(numerator) + magnitude(denominator)) / (2 * magnitude(denominator));
    return ((numerator < 0) != (denominator < 0)) ? -quotient : quotient;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int mask_count(logic [LAYERS-1:0] mask);
    int count;
    count = 0;
    for (int layer = 0; layer < LAYERS; layer++) count += int'(mask[layer]);
    return count;
  endfunction

  // Serial number order of 8-bit window numbers
  function automatic bit window_behind(int window, int reference);
    int difference;
    difference = (reference - window) & 255;
    return (difference >= 1) && (difference <= 127);
  endfunction

  // ===============================================================
  // Coefficient table
  // ===============================================================
  function automatic longint row_weight(logic [ROW_BITS-1:0] row, int group, int layer);
    return sign_extend(longint'(row[WEIGHT_BITS * (LAYERS * group + layer) +: WEIGHT_BITS]), WEIGHT_BITS);
  endfunction

  // Groups: 0 intercept, 1 slope, 2 time
  function automatic logic [ROW_BITS-1:0] coefficient_row(int mask, int radius [LAYERS]);
    logic [ROW_BITS-1:0] row;
    longint count;
    longint sum_r;
    longint sum_rr;
    longint determinant;
    longint intercept;
    longint slope;
    longint time_weight;
    row = '0;
    count = mask_count(mask[LAYERS-1:0]);
    if (count < 3) return row;

    sum_r = 0;
    sum_rr = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) begin
        sum_r += radius[layer];
        sum_rr += longint'(radius[layer]) * radius[layer];
      end
    end
    determinant = count * sum_rr - sum_r * sum_r;

    // Equal radii leave the line undefined, so only the time weights are set
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) begin
        intercept = 0;
        slope = 0;
        if (determinant > 0) begin
          intercept = divide_round((sum_rr - sum_r * radius[layer]) * 2048, determinant);
          slope = divide_round((count * radius[layer] - sum_r) * 524288, determinant);
        end
        time_weight = divide_round(2048, count);
        row[WEIGHT_BITS * layer +: WEIGHT_BITS] = WEIGHT_BITS'(saturate(intercept, WEIGHT_BITS));
        row[WEIGHT_BITS * (LAYERS + layer) +: WEIGHT_BITS] = WEIGHT_BITS'(saturate(slope, WEIGHT_BITS));
        row[WEIGHT_BITS * (2 * LAYERS + layer) +: WEIGHT_BITS] = WEIGHT_BITS'(saturate(time_weight, WEIGHT_BITS));
      end
    end
    return row;
  endfunction

  // ===============================================================
  // Cluster record fields
  // ===============================================================
  function automatic longint record_position(logic [RECORD_BITS-1:0] record);
    return sign_extend(longint'(record[31:20]), POS_BITS);
  endfunction

  function automatic longint record_time(logic [RECORD_BITS-1:0] record);
    return sign_extend(longint'(record[19:9]), TIME_BITS);
  endfunction

  function automatic int record_strip(logic [RECORD_BITS-1:0] record);
    return int'(record[8:3]);
  endfunction

  function automatic logic [RECORD_BITS-1:0] make_record(longint position, longint hit_time, int strip, int width);
    logic [RECORD_BITS-1:0] record;
    record[31:20] = POS_BITS'(position);
    record[19:9]  = TIME_BITS'(hit_time);
    record[8:3]   = STRIP_BITS'(strip);
    record[2:0]   = WIDTH_BITS'(width);
    return record;
  endfunction

  // ===============================================================
  // Settings
  // ===============================================================
  class fitter_settings;
    int cluster_window;
    int road_strips;
    int road_position;
    int residual_cut;
    int velocity [LAYERS];
    int offset [LAYERS];
    int radius [LAYERS];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      cluster_window = 5;
      road_strips = 1;
      road_position = 64;
      residual_cut = 32;
      for (int layer = 0; layer < LAYERS; layer++) begin
        velocity[layer] = 64;
        offset[layer] = 0;
        radius[layer] = DEFAULT_RADIUS[layer];
      end
    endfunction
  endclass

  // ===============================================================
  // Register map rules
  // ===============================================================
  function automatic register_kind_t register_kind(logic [15:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS) return REGISTER_READ_ONLY;
    if (address == ADDR_CONTROL) return REGISTER_CONTROL;
    if (address >= ADDR_CLUSTER_WINDOW && address <= ADDR_RESIDUAL_CUT) return REGISTER_SETTING;
    if (address >= ADDR_VELOCITY && address < ADDR_VELOCITY + LAYERS) return REGISTER_SETTING;
    if (address >= ADDR_OFFSET && address < ADDR_OFFSET + LAYERS) return REGISTER_SETTING;
    if (address >= ADDR_RADIUS && address < ADDR_RADIUS + LAYERS) return REGISTER_SETTING;
    if (address >= ADDR_ORDER_DROPS && address < ADDR_ORDER_DROPS + LAYERS) return REGISTER_READ_ONLY;
    if (address >= ADDR_CAP_DROPS && address < ADDR_CAP_DROPS + LAYERS) return REGISTER_READ_ONLY;
    if (address >= ADDR_SEED_DROPS && address <= ADDR_TRACKS) return REGISTER_READ_ONLY;
    if (address >= ADDR_TABLE && address <= ADDR_TABLE_LAST) return REGISTER_TABLE;
    return REGISTER_UNMAPPED;
  endfunction

  // Bits that a register holds
  function automatic logic [31:0] register_bits(logic [15:0] address);
    if (address == ADDR_ID) return 32'hFFFF_FFFF;
    if (address == ADDR_CONTROL) return 32'h1;
    if (address == ADDR_STATUS) return 32'h3;
    if (address == ADDR_CLUSTER_WINDOW) return 32'hFF;
    if (address == ADDR_ROAD_STRIPS) return 32'h3;
    if (address == ADDR_ROAD_POSITION) return 32'hFFF;
    if (address == ADDR_RESIDUAL_CUT) return 32'hFFFF;
    if (address >= ADDR_VELOCITY && address < ADDR_VELOCITY + LAYERS) return 32'hFF;
    if (address >= ADDR_OFFSET && address < ADDR_OFFSET + LAYERS) return 32'h1FFF;
    if (address >= ADDR_RADIUS && address < ADDR_RADIUS + LAYERS) return 32'hFFF;
    if (register_kind(address) == REGISTER_READ_ONLY) return 32'hFFFF;
    if (register_kind(address) == REGISTER_TABLE) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  // ===============================================================
  // Candidates and results
  // ===============================================================
  class fit_candidate;
    int window;
    int index;
    logic [LAYERS-1:0] mask;
    longint position [LAYERS];
    longint hit_time [LAYERS];
  endclass

  class fit_result;
    int window;
    int index;
    logic [LAYERS-1:0] first_mask;
    logic [LAYERS-1:0] mask;
    bit refit;
    longint intercept;
    longint slope;
    longint time_value;
    longint worst_residual;
    int worst_layer;
    logic [TRACK_BITS-1:0] word;
    longint ready_cycle;
  endclass

  function automatic logic [TRACK_BITS-1:0] track_word(longint intercept, longint slope, longint time_value,
                                                       logic [LAYERS-1:0] mask, bit refit, int index, int window);
    logic [TRACK_BITS-1:0] word;
    word[63:48] = 16'(intercept);
    word[47:32] = 16'(slope);
    word[31:16] = 16'(time_value);
    word[15:10] = mask;
    word[9]     = refit;
    word[8:4]   = 5'(index);
    word[3:0]   = 4'(window);
    return word;
  endfunction

  // One pass of the fit: the three rounded and saturated sums
  function automatic void fit_pass(fit_candidate candidate, logic [LAYERS-1:0] mask, logic [ROW_BITS-1:0] row,
                                   output longint intercept, output longint slope, output longint time_value);
    longint sum_a;
    longint sum_b;
    longint sum_t;
    sum_a = 0;
    sum_b = 0;
    sum_t = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) begin
        sum_a += row_weight(row, 0, layer) * candidate.position[layer];
        sum_b += row_weight(row, 1, layer) * candidate.position[layer];
        sum_t += row_weight(row, 2, layer) * candidate.hit_time[layer];
      end
    end
    intercept  = saturate((sum_a + 1024) >>> FRACTION_BITS, OUT_BITS);
    slope      = saturate((sum_b + 1024) >>> FRACTION_BITS, OUT_BITS);
    time_value = saturate((sum_t + 1024) >>> FRACTION_BITS, OUT_BITS);
  endfunction

  // Fit with one refit; rows are the table's 64 rows
  function automatic fit_result fit_candidate_rows(fit_candidate candidate, logic [ROW_BITS-1:0] rows [TABLE_ROWS],
                                                   int radius [LAYERS], int residual_cut);
    fit_result result;
    longint intercept;
    longint slope;
    longint time_value;
    longint predicted;
    longint residual;
    longint worst;
    int worst_layer;
    logic [LAYERS-1:0] mask;

    result = new();
    mask = candidate.mask;
    fit_pass(candidate, mask, rows[mask], intercept, slope, time_value);

    worst = -1;
    worst_layer = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) begin
        predicted = intercept + ((slope * radius[layer] + 128) >>> 8);
        residual = candidate.position[layer] - predicted;
        if (magnitude(residual) > worst) begin
          worst = magnitude(residual);
          worst_layer = layer;
        end
      end
    end

    result.first_mask = mask;
    result.worst_residual = worst;
    result.worst_layer = worst_layer;
    result.refit = 0;
    if (worst > residual_cut && mask_count(mask) >= 4) begin
      mask[worst_layer] = 1'b0;
      fit_pass(candidate, mask, rows[mask], intercept, slope, time_value);
      result.refit = 1;
    end

    result.window = candidate.window;
    result.index = candidate.index;
    result.mask = mask;
    result.intercept = intercept;
    result.slope = slope;
    result.time_value = time_value;
    result.word = track_word(intercept, slope, time_value, mask, result.refit, candidate.index, candidate.window);
    return result;
  endfunction

  // ===============================================================
  // Per-layer window state
  // ===============================================================
  class closed_window;
    int number;
    logic [RECORD_BITS-1:0] records [$];
  endclass

  class layer_state;
    bit synchronized;
    int last_window;
    int last_strip;
    bit cluster_open;
    int first_strip;
    int end_strip;
    longint first_position;
    longint end_position;
    longint end_time;
    longint least_time;
    logic [RECORD_BITS-1:0] records [$];
    closed_window ready [$];

    function new();
      clear();
    endfunction

    function void clear();
      synchronized = 0;
      ready.delete();
      start_window();
    endfunction

    function void start_window();
      last_strip = -1;
      cluster_open = 0;
      records.delete();
    endfunction
  endclass

  // ===============================================================
  // Whole-chip model
  // ===============================================================
  class fitter_model;
    fitter_settings settings;
    logic [ROW_BITS-1:0] rows [TABLE_ROWS];
    layer_state layers [LAYERS];
    int order_drops [LAYERS];
    int cap_drops [LAYERS];
    int seed_drops;
    int window_drops;
    int windows_built;
    int candidates_built;
    fit_result results [$];
    closed_window windows [LAYERS];
    longint cycle;

    function new();
      settings = new();
      for (int layer = 0; layer < LAYERS; layer++) layers[layer] = new();
      for (int mask = 0; mask < TABLE_ROWS; mask++) rows[mask] = '0;
      reset();
    endfunction

    // rst_n: in-flight work is lost, the table is kept
    function void reset();
      settings.set_defaults();
      for (int layer = 0; layer < LAYERS; layer++) begin
        layers[layer].clear();
        order_drops[layer] = 0;
        cap_drops[layer] = 0;
      end
      seed_drops = 0;
      window_drops = 0;
      results.delete();
    endfunction

    function void load_table(int radius [LAYERS]);
      for (int mask = 0; mask < TABLE_ROWS; mask++) rows[mask] = coefficient_row(mask, radius);
    endfunction

    function int bump(int counter);
      return (counter < COUNTER_MAX) ? counter + 1 : counter;
    endfunction

    // ---- conditioner ----
    function void condition(int layer, logic [31:0] data, output longint position, output longint hit_time);
      longint time_a;
      longint time_b;
      longint difference;
      longint mean;
      time_a = longint'(data[25:13]);
      time_b = longint'(data[12:0]);
      difference = time_a - time_b;
      position = saturate((difference * settings.velocity[layer]) >>> 8, POS_BITS);
      mean = (time_a + time_b) >> 1;
      hit_time = saturate(mean - settings.offset[layer], TIME_BITS);
    endfunction

    // ---- clusterer ----
    function void close_cluster(int layer);
      layer_state state;
      state = layers[layer];
      if (!state.cluster_open) return;
      state.cluster_open = 0;
      if (state.records.size() >= CLUSTER_SLOTS) begin
        cap_drops[layer] = bump(cap_drops[layer]);
        return;
      end
      state.records.push_back(make_record((state.first_position + state.end_position) >>> 1, state.least_time,
                                          (state.first_strip + state.end_strip) >> 1,
                                          (state.end_strip - state.first_strip > 7) ? 7 : state.end_strip - state.first_strip));
    endfunction

    function void add_hit(int layer, logic [31:0] data);
      layer_state state;
      int strip;
      longint position;
      longint hit_time;
      state = layers[layer];
      strip = int'(data[31:26]);
      if (state.last_strip >= 0 && strip <= state.last_strip) begin
        order_drops[layer] = bump(order_drops[layer]);
        return;
      end
      state.last_strip = strip;
      condition(layer, data, position, hit_time);

      if (state.cluster_open && strip == state.end_strip + 1 &&
          magnitude(hit_time - state.end_time) <= settings.cluster_window) begin
        state.end_strip = strip;
        state.end_position = position;
        state.end_time = hit_time;
        if (hit_time < state.least_time) state.least_time = hit_time;
        return;
      end

      close_cluster(layer);
      state.cluster_open = 1;
      state.first_strip = strip;
      state.end_strip = strip;
      state.first_position = position;
      state.end_position = position;
      state.end_time = hit_time;
      state.least_time = hit_time;
    endfunction

    // ---- one accepted transfer of layer N ----
    function void accept(int layer, logic [31:0] data, bit marker);
      layer_state state;
      closed_window window;
      state = layers[layer];
      if (!state.synchronized) begin
        if (marker) begin
          state.synchronized = 1;
          state.last_window = int'(data[7:0]);
          align();
        end
        return;
      end
      if (!marker) begin
        add_hit(layer, data);
        return;
      end
      close_cluster(layer);
      window = new();
      window.number = int'(data[7:0]);
      window.records = state.records;
      state.ready.push_back(window);
      state.last_window = window.number;
      state.start_window();
      align();
    endfunction

    // ---- window alignment ----
    function bit all_layers_ready();
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layers[layer].ready.size() == 0) return 0;
      end
      return 1;
    endfunction

    // A layer's oldest window is lost when another layer's oldest window is ahead of
    // it, or when another synchronized layer holds no closed window and its last
    // window is not behind it. No layer can then give a window of that number.
    function bit window_lost(int layer);
      layer_state state;
      int number;
      state = layers[layer];
      number = state.ready[0].number;
      for (int other = 0; other < LAYERS; other++) begin
        state = layers[other];
        if (other == layer || !state.synchronized) continue;
        if (state.ready.size() > 0) begin
          if (window_behind(number, state.ready[0].number)) return 1;
        end else if (!window_behind(state.last_window, number)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Queues are reached through a handle, because Verilator 5.046 applies queue
    // methods to a blank copy when the array index is a variable and the array
    // size is not a power of two.
    function void align();
      layer_state state;
      bit lost [LAYERS];
      bit dropped;
      forever begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          state = layers[layer];
          lost[layer] = (state.ready.size() > 0) && window_lost(layer);
        end
        dropped = 0;
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (lost[layer]) begin
            state = layers[layer];
            state.ready.delete(0);
            window_drops = bump(window_drops);
            dropped = 1;
          end
        end
        if (dropped) continue;
        if (!all_layers_ready()) return;
        for (int layer = 0; layer < LAYERS; layer++) begin
          state = layers[layer];
          windows[layer] = state.ready[0];
          state.ready.delete(0);
        end
        build();
      end
    endfunction

    // ---- candidate builder and fit ----
    function void build();
      fit_candidate candidate;
      fit_result result;
      logic [RECORD_BITS-1:0] seed;
      logic [RECORD_BITS-1:0] record;
      longint distance;
      longint best;
      int chosen;

      windows_built++;
      for (int index = 0; index < windows[SEED_LAYER].records.size(); index++) begin
        seed = windows[SEED_LAYER].records[index];
        candidate = new();
        candidate.window = windows[SEED_LAYER].number;
        candidate.index = index;
        candidate.mask = '0;
        for (int layer = 0; layer < LAYERS; layer++) begin
          candidate.position[layer] = 0;
          candidate.hit_time[layer] = 0;
        end
        candidate.mask[SEED_LAYER] = 1'b1;
        candidate.position[SEED_LAYER] = record_position(seed);
        candidate.hit_time[SEED_LAYER] = record_time(seed);

        for (int layer = 0; layer < LAYERS; layer++) begin
          if (layer == SEED_LAYER) continue;
          chosen = -1;
          best = 0;
          for (int slot = 0; slot < windows[layer].records.size(); slot++) begin
            record = windows[layer].records[slot];
            distance = magnitude(record_position(record) - record_position(seed));
            if (magnitude(record_strip(record) - record_strip(seed)) <= settings.road_strips &&
                distance <= settings.road_position && (chosen < 0 || distance < best)) begin
              chosen = slot;
              best = distance;
            end
          end
          if (chosen >= 0) begin
            candidate.mask[layer] = 1'b1;
            candidate.position[layer] = record_position(windows[layer].records[chosen]);
            candidate.hit_time[layer] = record_time(windows[layer].records[chosen]);
          end
        end

        if (mask_count(candidate.mask) < 3) begin
          seed_drops = bump(seed_drops);
          continue;
        end
        result = fit_candidate_rows(candidate, rows, settings.radius, settings.residual_cut);
        result.ready_cycle = cycle;
        candidates_built++;
        results.push_back(result);
      end
    endfunction

    // ---- register values that the model knows ----
    function logic [31:0] read_setting(logic [15:0] address);
      if (address == ADDR_ID) return ID_VALUE;
      if (address == ADDR_CLUSTER_WINDOW) return 32'(settings.cluster_window);
      if (address == ADDR_ROAD_STRIPS) return 32'(settings.road_strips);
      if (address == ADDR_ROAD_POSITION) return 32'(settings.road_position);
      if (address == ADDR_RESIDUAL_CUT) return 32'(settings.residual_cut);
      if (address >= ADDR_VELOCITY && address < ADDR_VELOCITY + LAYERS)
        return 32'(settings.velocity[address - ADDR_VELOCITY]);
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + LAYERS)
        return 32'(settings.offset[address - ADDR_OFFSET]);
      if (address >= ADDR_RADIUS && address < ADDR_RADIUS + LAYERS)
        return 32'(settings.radius[address - ADDR_RADIUS]) & 32'hFFF;
      if (address >= ADDR_ORDER_DROPS && address < ADDR_ORDER_DROPS + LAYERS)
        return 32'(order_drops[address - ADDR_ORDER_DROPS]);
      if (address >= ADDR_CAP_DROPS && address < ADDR_CAP_DROPS + LAYERS)
        return 32'(cap_drops[address - ADDR_CAP_DROPS]);
      if (address == ADDR_SEED_DROPS) return 32'(seed_drops);
      if (address == ADDR_WINDOW_DROPS) return 32'(window_drops);
      if (address >= ADDR_TABLE && address <= ADDR_TABLE_LAST)
        return rows[(address - ADDR_TABLE) / ROW_WORDS][32 * ((address - ADDR_TABLE) % ROW_WORDS) +: 32];
      return 32'h0;
    endfunction

    // An accepted settings or table write
    function void write_setting(logic [15:0] address, logic [31:0] data);
      if (address == ADDR_CLUSTER_WINDOW) settings.cluster_window = int'(data[7:0]);
      if (address == ADDR_ROAD_STRIPS) settings.road_strips = int'(data[1:0]);
      if (address == ADDR_ROAD_POSITION) settings.road_position = int'(data[11:0]);
      if (address == ADDR_RESIDUAL_CUT) settings.residual_cut = int'(data[15:0]);
      if (address >= ADDR_VELOCITY && address < ADDR_VELOCITY + LAYERS)
        settings.velocity[address - ADDR_VELOCITY] = int'(data[7:0]);
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + LAYERS)
        settings.offset[address - ADDR_OFFSET] = int'(data[12:0]);
      if (address >= ADDR_RADIUS && address < ADDR_RADIUS + LAYERS)
        settings.radius[address - ADDR_RADIUS] = int'(sign_extend(longint'(data[11:0]), RADIUS_BITS));
      if (address >= ADDR_TABLE && address <= ADDR_TABLE_LAST)
        rows[(address - ADDR_TABLE) / ROW_WORDS][32 * ((address - ADDR_TABLE) % ROW_WORDS) +: 32] = data;
    endfunction
  endclass

endpackage
