// ---------------------------------------------------------------
// tb_rpc_fitter.sv : self-checking top-level testbench
// ---------------------------------------------------------------
module tb_rpc_fitter;

  import fitter_pkg::*;
  import fitter_model_pkg::*;
  import bench_pkg::*;

  // ===============================================================
  // Run selection
  // ===============================================================
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period_ns = 7.30;
  real         cfg_period_ns = 25.0;
  real         watchdog_us = 1000.0;

  // Track sink patterns
  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_HOLD_LOW    = 3;
  localparam int READY_SPARSE      = 4;

  // ===============================================================
  // Clocks, resets and ports
  // ===============================================================
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;

  logic [31:0] hit_data  [LAYERS];
  logic        hit_end   [LAYERS];
  logic        hit_valid [LAYERS];
  logic        hit_ready [LAYERS];

  logic [63:0] trk_data;
  logic        trk_valid;
  logic        trk_ready;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  int          sink_mode = READY_ALWAYS;
  int unsigned sink_seed = 1;

  rpc_fitter dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .hit0_data  (hit_data[0]),
    .hit0_end   (hit_end[0]),
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_data  (hit_data[1]),
    .hit1_end   (hit_end[1]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit_ready[1]),
    .hit2_data  (hit_data[2]),
    .hit2_end   (hit_end[2]),
    .hit2_valid (hit_valid[2]),
    .hit2_ready (hit_ready[2]),
    .hit3_data  (hit_data[3]),
    .hit3_end   (hit_end[3]),
    .hit3_valid (hit_valid[3]),
    .hit3_ready (hit_ready[3]),
    .hit4_data  (hit_data[4]),
    .hit4_end   (hit_end[4]),
    .hit4_valid (hit_valid[4]),
    .hit4_ready (hit_ready[4]),
    .hit5_data  (hit_data[5]),
    .hit5_end   (hit_end[5]),
    .hit5_valid (hit_valid[5]),
    .hit5_ready (hit_ready[5]),
    .trk_data   (trk_data),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  register_master u_master (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  track_sink u_sink (
    .clk       (clk),
    .trk_valid (trk_valid),
    .mode      (sink_mode),
    .seed      (sink_seed),
    .trk_ready (trk_ready)
  );

  // ===============================================================
  // Bench state
  // ===============================================================
  fitter_model  model;
  scoreboard    board;
  random_source scene_random;
  random_source test_random;
  random_source noise_random;

  source_item_t source [QUEUE_SLOTS][$];
  bit           offered [LAYERS];
  bit           head_started [LAYERS];
  int           wait_left [LAYERS];
  int           queued_windows [LAYERS];

  longint       cycle = 0;
  longint       last_hit_cycle = 0;
  longint       last_activity_cycle = 0;
  longint       word_cycles [$];
  logic [63:0]  word_log [$];
  int           hit_transfers = 0;

  // Layer state seen at the ports, for the stop rule
  int           last_marker [LAYERS];
  bit           inside_window [LAYERS];
  bit           synchronized [LAYERS];
  bit           layer_started [LAYERS];
  bit           run_allowed = 1'b0;
  bit           run_cleared = 1'b0;
  bit           ready_held_check = 1'b0;
  bit           stopped_expected = 1'b0;
  bit           track_held = 1'b0;
  logic [63:0]  held_word;
  int           candidate_counter = 0;
  int           window_counter = 0;

  // End marker cycles by layer and window number, and offers held by ready
  longint       marker_cycle [LAYERS][256];
  int           held_offers = 0;

  // ===============================================================
  // Clocks
  // ===============================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    sink_seed = seed;
    model = new();
    board = new();
    scene_random = new(64'(seed));
    test_random = new(64'(seed) + 64'd1000);
    noise_random = new(64'(seed) + 64'd2000);
    for (int layer = 0; layer < LAYERS; layer++) begin
      offered[layer] = 1'b0;
      head_started[layer] = 1'b0;
      wait_left[layer] = 0;
      queued_windows[layer] = 0;
      hit_valid[layer] = 1'b0;
      hit_end[layer] = 1'b0;
      hit_data[layer] = '0;
    end
    clear_port_state();
  end

  initial begin
    #(0.001);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.001 + cfg_period_ns * (0.1 + 0.8 * real'(seed % 97) / 97.0));
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: run %s did not finish within %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ===============================================================
  // Port monitor and hit drivers
  // ===============================================================
  function automatic void clear_port_state();
    for (int layer = 0; layer < LAYERS; layer++) begin
      last_marker[layer] = -1;
      inside_window[layer] = 1'b0;
      synchronized[layer] = 1'b0;
      layer_started[layer] = 1'b0;
    end
    track_held = 1'b0;
  endfunction

  // Stop rule while RUN is 0
  function automatic void check_stop_rule(int layer);
    int target;
    if (!run_cleared) return;
    if (!layer_started[layer]) begin
      bench_error($sformatf("layer %0d accepted its first transfer after reset while RUN was 0", layer));
      return;
    end
    for (int other = 0; other < LAYERS; other++) begin
      if (layer_started[other] && !synchronized[other]) return;
    end
    target = stop_target();
    if (synchronized[layer] && !inside_window[layer] && last_marker[layer] == target)
      bench_error($sformatf("layer %0d accepted a transfer past the end marker of stop target %0d while RUN was 0",
                            layer, target));
  endfunction

  function automatic void collect_results();
    while (model.results.size() > 0) begin
      board.expect_result(model.results[0]);
      model.results.delete(0);
    end
  endfunction

  function automatic void take_hit(int layer, logic [31:0] data, bit marker);
    if (!run_allowed) bench_error($sformatf("layer %0d accepted a transfer before RUN was set", layer));
    if (stopped_expected) bench_error($sformatf("layer %0d accepted a transfer while drained", layer));
    check_stop_rule(layer);
    layer_started[layer] = 1'b1;
    hit_transfers++;
    last_hit_cycle = cycle;
    last_activity_cycle = cycle;
    model.cycle = cycle;
    model.accept(layer, data, marker);
    collect_results();
    if (marker) begin
      if (synchronized[layer]) inside_window[layer] = 1'b0;
      synchronized[layer] = 1'b1;
      last_marker[layer] = int'(data[7:0]);
      marker_cycle[layer][data[7:0]] = cycle;
      queued_windows[layer]--;
    end else if (synchronized[layer]) begin
      inside_window[layer] = 1'b1;
    end
  endfunction

  always @(negedge rst_n) begin
    model.reset();
    board.flush();
    clear_port_state();
    run_allowed = 1'b0;
    run_cleared = 1'b0;
    stopped_expected = 1'b0;
  end

  // RUN as the clk domain holds it, from the register port. A request that
  // sets RUN ends the stop at once, because RUN rises before its
  // acknowledge. A write that clears RUN counts from its acknowledge, by
  // which time the clk domain has taken it.
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1 && reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === ADDR_CONTROL && reg_wdata[0] !== 1'b0)
      run_cleared = 1'b0;
    if (cfg_rst_n === 1'b1 && rst_n === 1'b1 && reg_ack === 1'b1 && reg_err === 1'b0 && reg_we === 1'b1 &&
        reg_addr === ADDR_CONTROL && reg_wdata[0] === 1'b0)
      run_cleared = 1'b1;
  end

  always @(posedge clk) begin
    bit took_marker;
    cycle++;

    // Outputs during and after reset
    if (rst_n === 1'b0) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (hit_ready[layer] !== 1'b0) bench_error($sformatf("hit%0d_ready is not 0 while rst_n is low", layer));
      end
      if (trk_valid !== 1'b0) bench_error("trk_valid is not 0 while rst_n is low");
    end else if (cycle > 4) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if ($isunknown(hit_ready[layer])) bench_error($sformatf("hit%0d_ready is unknown", layer));
      end
      if ($isunknown(trk_valid)) bench_error("trk_valid is unknown");
    end

    // Track stream
    if (rst_n === 1'b1 && trk_valid === 1'b1) begin
      if ($isunknown(trk_data)) bench_error("trk_data is unknown while trk_valid is 1");
      if (track_held && trk_data !== held_word)
        bench_error($sformatf("trk_data changed from %016h to %016h before its transfer", held_word, trk_data));
      if (trk_ready === 1'b1) begin
        board.receive(trk_data, cycle);
        word_cycles.push_back(cycle);
        word_log.push_back(trk_data);
        last_activity_cycle = cycle;
        track_held = 1'b0;
      end else begin
        track_held = 1'b1;
        held_word = trk_data;
      end
    end else if (rst_n === 1'b1) begin
      if (track_held) bench_error("trk_valid fell before its transfer");
      track_held = 1'b0;
    end

    // Ready inside a window while RUN is 0, with no back-pressure possible
    if (ready_held_check && run_cleared && rst_n === 1'b1) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (inside_window[layer] && hit_ready[layer] !== 1'b1)
          bench_error($sformatf("hit%0d_ready fell inside window %0d while RUN was 0", layer, (last_marker[layer] + 1) & 255));
      end
    end

    // Hit streams
    for (int layer = 0; layer < LAYERS; layer++) begin
      took_marker = 1'b0;
      if (offered[layer] && rst_n === 1'b1 && hit_ready[layer] !== 1'b1) held_offers++;
      if (offered[layer] && rst_n === 1'b1 && hit_ready[layer] === 1'b1) begin
        took_marker = source[layer][0].marker;
        take_hit(layer, source[layer][0].data, source[layer][0].marker);
        source[layer].delete(0);
        offered[layer] = 1'b0;
        head_started[layer] = 1'b0;
      end

      // While RUN is 0 the next word follows an end marker without a gap, so
      // that a layer that would accept one transfer too many gets the chance
      if (!offered[layer] && source[layer].size() > 0) begin
        if (!head_started[layer]) begin
          head_started[layer] = 1'b1;
          wait_left[layer] = (took_marker && run_cleared) ? 0 : int'(source[layer][0].gap);
        end
        if (wait_left[layer] > 0) wait_left[layer]--;
        else offered[layer] = 1'b1;
      end
      hit_valid[layer] <= offered[layer];
      if (offered[layer]) begin
        hit_data[layer] <= source[layer][0].data;
        hit_end[layer] <= source[layer][0].marker;
      end else begin
        hit_data[layer] <= 32'(noise_random.next());
        hit_end[layer] <= noise_random.chance(1, 2);
      end
    end
  end

  // ===============================================================
  // Sources
  // ===============================================================
  function automatic void push_scene(window_scene scene, logic [LAYERS-1:0] layers = '1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!layers[layer]) continue;
      for (int item = 0; item < scene.items[layer].size(); item++) source[layer].push_back(scene.items[layer][item]);
      queued_windows[layer]++;
    end
  endfunction

  function automatic bit sources_empty();
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (source[layer].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic int most_queued();
    int most;
    most = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (queued_windows[layer] > most) most = queued_windows[layer];
    end
    return most;
  endfunction

  // Marker alone on every layer, the window that each layer discards after reset
  function automatic window_scene empty_scene(int number, int gap = 0);
    window_scene scene;
    scene = new(number);
    scene.close(gap);
    return scene;
  endfunction

  // ===============================================================
  // Scenes
  // ===============================================================
  // Straight track position on layer N
  function automatic int track_position(int base, int slope, int layer);
    return base + (slope * model.settings.radius[layer]) / 256;
  endfunction

  function automatic logic [31:0] hit_word(int layer, int strip, int position, int hit_time);
    return encode_hit(strip, position, hit_time, model.settings.velocity[layer], model.settings.offset[layer]);
  endfunction

  // Sixteen single-strip tracks through all layers; every fourth has an outlier on layer 3
  function automatic window_scene workload_scene(int number);
    window_scene scene;
    int base;
    int slope;
    int start_time;
    int position;
    scene = new(number);
    for (int track = 0; track < 16; track++) begin
      base = scene_random.range(-800, 800);
      slope = scene_random.range(-50, 50);
      start_time = scene_random.range(0, 900);
      for (int layer = 0; layer < LAYERS; layer++) begin
        position = track_position(base, slope, layer);
        if (layer == 3 && candidate_counter % 4 == 3) position += (candidate_counter % 8 == 3) ? 100 : -100;
        scene.add_hit(layer, hit_word(layer, 1 + 4 * track, position, start_time + layer));
      end
      candidate_counter++;
    end
    scene.close();
    return scene;
  endfunction

  // Random tracks, noise, wide clusters, missing layers and outliers
  function automatic window_scene random_scene(int number, bit disorder, int most_tracks = 10);
    window_scene scene;
    bit present [LAYERS][64];
    int position [LAYERS][64];
    int hit_time [LAYERS][64];
    int tracks;
    int strip;
    int width;
    int base;
    int slope;
    int start_time;
    int outlier_layer;
    int outlier;
    int layer_strip;
    int layer_position;
    int previous;
    int emitted;

    scene = new(number);
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 64; index++) present[layer][index] = 1'b0;
    end

    tracks = scene_random.chance(1, 10) ? 0 : scene_random.range(1, most_tracks);
    for (int track = 0; track < tracks; track++) begin
      strip = scene_random.range(0, 63);
      width = scene_random.chance(1, 4) ? scene_random.range(2, 3) : 1;
      base = scene_random.range(-1500, 1500);
      slope = scene_random.range(-80, 80);
      start_time = scene_random.range(-300, 900);
      outlier_layer = scene_random.chance(1, 3) ? scene_random.range(0, LAYERS - 1) : -1;
      outlier = scene_random.range(30, 200) * (scene_random.chance(1, 2) ? 1 : -1);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer != SEED_LAYER && scene_random.chance(1, 7)) continue;
        layer_strip = strip + (scene_random.chance(1, 6) ? scene_random.range(-1, 1) : 0);
        layer_position = track_position(base, slope, layer) + scene_random.range(-3, 3);
        if (layer == outlier_layer) layer_position += outlier;
        for (int part = 0; part < width; part++) begin
          if (layer_strip + part < 0 || layer_strip + part > 63) continue;
          present[layer][layer_strip + part] = 1'b1;
          position[layer][layer_strip + part] = layer_position + scene_random.range(-4, 4);
          hit_time[layer][layer_strip + part] = start_time + scene_random.range(-3, 3);
        end
      end
    end

    // Noise hits
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int noise = scene_random.range(0, 2); noise > 0; noise--) begin
        strip = scene_random.range(0, 63);
        present[layer][strip] = 1'b1;
        position[layer][strip] = scene_random.range(-2048, 2047);
        hit_time[layer][strip] = scene_random.range(-1024, 1023);
      end
    end

    // Strips in increasing order, with an occasional late lower strip
    for (int layer = 0; layer < LAYERS; layer++) begin
      previous = -1;
      emitted = 0;
      for (int index = 0; index < 64; index++) begin
        if (!present[layer][index]) continue;
        scene.add_hit(layer, hit_word(layer, index, position[layer][index], hit_time[layer][index]),
                      scene_random.chance(1, 10) ? scene_random.range(1, 4) : 0);
        emitted++;
        if (disorder && previous >= 0 && scene_random.chance(1, 8)) begin
          scene.add_hit(layer, hit_word(layer, scene_random.range(0, index),
                                        scene_random.range(-500, 500), scene_random.range(0, 500)));
        end
        previous = index;
      end
    end
    scene.close(scene_random.chance(1, 6) ? scene_random.range(1, 6) : 0);
    return scene;
  endfunction

  // Per-layer lengths that differ, so that layers drift apart under back-pressure
  function automatic window_scene uneven_scene(int number);
    window_scene scene;
    int base;
    int start_time;
    int heavy;
    int strip;
    scene = new(number);
    heavy = scene_random.range(0, LAYERS - 1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      strip = scene_random.range(0, 20);
      for (int count = (layer == heavy) ? scene_random.range(8, 24) : scene_random.range(1, 3); count > 0; count--) begin
        if (strip > 63) break;
        base = scene_random.range(-300, 300);
        start_time = scene_random.range(0, 800);
        scene.add_hit(layer, hit_word(layer, strip, base, start_time));
        strip += scene_random.range(1, 4);
      end
    end
    for (int track = 0; track < 3; track++) begin
      strip = 30 + 10 * track;
      base = scene_random.range(-600, 600);
      start_time = scene_random.range(0, 800);
      for (int layer = 0; layer < LAYERS; layer++) scene.add_hit(layer, hit_word(layer, strip, base + 3 * layer, start_time));
    end
    scene.close();
    return scene;
  endfunction

  // One track on every layer at a strip, with an optional outlier
  function automatic void add_track(window_scene scene, int strip, int base, int slope, int start_time,
                                    logic [LAYERS-1:0] layers = '1, int outlier_layer = -1, int outlier = 0);
    int position;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!layers[layer]) continue;
      position = track_position(base, slope, layer);
      if (layer == outlier_layer) position += outlier;
      scene.add_hit(layer, hit_word(layer, strip, position, start_time + layer));
    end
  endfunction

  // Thirty hits a layer four cycles apart, too sparse for any back-pressure
  function automatic window_scene sparse_scene(int number);
    window_scene scene;
    scene = new(number);
    for (int strip = 0; strip < 60; strip += 2) begin
      for (int layer = 0; layer < LAYERS; layer++)
        scene.add_hit(layer, hit_word(layer, strip, scene_random.range(-1500, 1500), scene_random.range(0, 900)), 4);
    end
    scene.close(4);
    return scene;
  endfunction

  // Queue windows as the sources empty
  task automatic feed(int windows, int kind, int depth = 3);
    window_scene scene;
    for (int count = 0; count < windows; count++) begin
      while (most_queued() >= depth) @(posedge clk);
      case (kind)
        0: scene = workload_scene(window_counter);
        1: scene = random_scene(window_counter, 1'b0);
        2: scene = random_scene(window_counter, 1'b1);
        3: scene = uneven_scene(window_counter);
        default: scene = random_scene(window_counter, 1'b1, 20);
      endcase
      push_scene(scene);
      window_counter++;
    end
  endtask

  // ===============================================================
  // Register access
  // ===============================================================
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit acknowledged;
    u_master.access(1'b0, address, 32'h0, data, error, acknowledged);
    if (!acknowledged) begin
      bench_error($sformatf("read of %04h not acknowledged", address));
    end else if (error != expect_error) begin
      bench_error($sformatf("read of %04h: reg_err %0d, expected %0d", address, error, expect_error));
    end
    if (acknowledged && error && data !== 32'h0) bench_error($sformatf("refused read of %04h returned %08h", address, data));
  endtask

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    register_kind_t kind;
    kind = register_kind(address);
    if (kind == REGISTER_SETTING || kind == REGISTER_TABLE) model.write_setting(address, data);
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] answer;
    bit error;
    bit acknowledged;
    if (address == ADDR_CONTROL && data[0]) begin
      run_allowed = 1'b1;
      stopped_expected = 1'b0;
    end
    u_master.access(1'b1, address, data, answer, error, acknowledged);
    if (!acknowledged) begin
      bench_error($sformatf("write of %04h not acknowledged", address));
    end else begin
      if (error != expect_error) bench_error($sformatf("write of %08h to %04h: reg_err %0d, expected %0d", data, address, error, expect_error));
      if (answer !== 32'h0) bench_error($sformatf("write of %04h returned read data %08h", address, answer));
      if (!error) apply_write(address, data);
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) bench_error($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic set_run(bit value);
    write_register(ADDR_CONTROL, 32'(value));
  endtask

  task automatic write_table_row(int mask, logic [ROW_BITS-1:0] row);
    for (int word = 0; word < ROW_WORDS; word++) write_register(ADDR_TABLE + 16'(ROW_WORDS * mask + word), row[32 * word +: 32]);
  endtask

  task automatic load_table(int radius [LAYERS]);
    for (int mask = 0; mask < TABLE_ROWS; mask++) write_table_row(mask, coefficient_row(mask, radius));
  endtask

  // ===============================================================
  // Resets
  // ===============================================================
  function automatic real rst_length_ns();
    real length;
    length = 5.0 * cfg_period_ns;
    if (8.0 * clk_period_ns > length) length = 8.0 * clk_period_ns;
    return length + 0.013;
  endfunction

  function automatic real cfg_rst_length_ns();
    real length;
    length = 4.0 * cfg_period_ns;
    if (4.0 * clk_period_ns > length) length = 4.0 * clk_period_ns;
    return length + 0.011;
  endfunction

  // A point inside a clk cycle, clear of the clk edges
  task automatic random_point();
    @(posedge clk);
    #(clk_period_ns * (0.15 + 0.7 * real'(test_random.range(0, 1000)) / 1000.0));
  endtask

  // Both resets fall after time 0, so that the asynchronous resets see an edge
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(rst_length_ns() + 3.0 * cfg_period_ns);
    random_point();
    rst_n = 1'b1;
    #(cfg_period_ns * real'(test_random.range(1, 100)) / 100.0);
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
  endtask

  // Access until the clk domain has left reset
  task automatic settle_access(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit acknowledged;
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_master.request(1'b0, address, 32'h0);
      u_master.answer(data, error, acknowledged);
      if (!acknowledged) bench_error($sformatf("access to %04h after reset not acknowledged", address));
      if (acknowledged && !error) return;
    end
    bench_error($sformatf("access to %04h still refused 8 attempts after reset", address));
  endtask

  // ===============================================================
  // Waiting and end of run
  // ===============================================================
  task automatic wait_quiet(int idle_cycles = 40, int stuck_cycles = 3000);
    longint start;
    start = cycle;
    last_activity_cycle = cycle;
    while (!sources_empty() || board.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - last_activity_cycle > stuck_cycles) begin
        bench_error($sformatf("no progress for %0d cycles: %0d words outstanding, sources %0d %0d %0d %0d %0d %0d",
                              stuck_cycles, board.outstanding(), source[0].size(), source[1].size(), source[2].size(),
                              source[3].size(), source[4].size(), source[5].size()));
        board.report_outstanding();
        finish_run();
      end
    end
    repeat (idle_cycles) @(posedge clk);
    if (board.outstanding() > 0) board.report_outstanding();
  endtask

  task automatic check_counters();
    for (int layer = 0; layer < LAYERS; layer++) begin
      check_register(ADDR_ORDER_DROPS + 16'(layer), 32'(model.order_drops[layer]), $sformatf("ORDER_DROPS_%0d", layer));
      check_register(ADDR_CAP_DROPS + 16'(layer), 32'(model.cap_drops[layer]), $sformatf("CAP_DROPS_%0d", layer));
    end
    check_register(ADDR_SEED_DROPS, 32'(model.seed_drops), "SEED_DROPS");
    check_register(ADDR_WINDOW_DROPS, 32'(model.window_drops), "WINDOW_DROPS");
    check_register(ADDR_TRACKS, 32'(board.received_since_reset % 65536), "TRACKS");
  endtask

  // Serial maximum of the window each layer must finish before it stops
  function automatic int stop_target();
    int target;
    int value;
    target = -1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!synchronized[layer]) continue;
      value = (last_marker[layer] + int'(inside_window[layer])) & 255;
      if (target < 0 || window_behind(target, value)) target = value;
    end
    return target;
  endfunction

  // Clear RUN, wait for DRAINED, and check where every layer stopped
  task automatic stop_and_drain(int timeout_cycles = 6000);
    logic [31:0] status;
    int low;
    int high;
    longint start;
    low = stop_target();
    write_register(ADDR_CONTROL, 32'h0);
    high = stop_target();
    start = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0]) break;
      if (cycle - start > timeout_cycles) begin
        bench_error($sformatf("DRAINED not set %0d cycles after RUN was cleared (STATUS %08h, target %0d to %0d)",
                              timeout_cycles, status, low, high));
        for (int layer = 0; layer < LAYERS; layer++)
          $display("layer %0d: last window %0d, inside %0d, synchronized %0d, %0d words queued", layer, last_marker[layer],
                   inside_window[layer], synchronized[layer], source[layer].size());
        finish_run();
      end
    end
    if (status[1]) bench_error($sformatf("STATUS %08h shows RUN after RUN was cleared", status));
    stopped_expected = 1'b1;
    if (board.outstanding() > 0) bench_error($sformatf("DRAINED with %0d track words outstanding", board.outstanding()));
    check_stop_point(low, high);
  endtask

  // Where every layer stopped, against the stop targets seen before and
  // after RUN was cleared
  function automatic void check_stop_point(int low, int high);
    int stopped_at;
    stopped_at = -1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!synchronized[layer]) continue;
      if (inside_window[layer]) bench_error($sformatf("layer %0d stopped inside window %0d", layer, (last_marker[layer] + 1) & 255));
      if (stopped_at < 0) stopped_at = last_marker[layer];
      else if (last_marker[layer] != stopped_at)
        bench_error($sformatf("layer %0d stopped after window %0d, layer 0 after %0d", layer, last_marker[layer], stopped_at));
    end
    if (stopped_at >= 0 && low >= 0 && (window_behind(stopped_at, low) || window_behind(high, stopped_at)))
      bench_error($sformatf("layers stopped after window %0d, outside the targets %0d to %0d", stopped_at, low, high));
  endfunction

  task automatic finish_run();
    if (board.outstanding() > 0 && error_count == 0) board.report_outstanding();
    $display("run %s seed %0d: %0d hit transfers, %0d track words, %0d refits, %0d lost to resets, %0d cycles",
             test_name, seed, hit_transfers, board.received_count, board.refit_count, board.lost_to_reset, cycle);
    $display("model: %0d windows and %0d candidates in all; since the last reset seed drops %0d, window drops %0d, order drops %0d, cap drops %0d",
             model.windows_built, model.candidates_built, model.seed_drops, model.window_drops,
             model.order_drops[0] + model.order_drops[1] + model.order_drops[2] + model.order_drops[3] + model.order_drops[4] + model.order_drops[5],
             model.cap_drops[0] + model.cap_drops[1] + model.cap_drops[2] + model.cap_drops[3] + model.cap_drops[4] + model.cap_drops[5]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // Words per 1000 cycles from the first track word to the last hit transfer
  function automatic int span_rate(longint from_cycle);
    longint first;
    int words;
    first = -1;
    words = 0;
    foreach (word_cycles[entry]) begin
      if (word_cycles[entry] < from_cycle) continue;
      if (first < 0) first = word_cycles[entry];
      if (word_cycles[entry] <= last_hit_cycle) words++;
    end
    if (first < 0 || last_hit_cycle <= first) return 0;
    return int'((longint'(words) * 1000) / (last_hit_cycle - first + 1));
  endfunction

  // Reset, table and the discarded first window
  task automatic start_run(bit run = 1'b1);
    power_on();
    load_table(DEFAULT_RADIUS);
    push_scene(empty_scene(window_counter));
    window_counter++;
    if (run) set_run(1'b1);
  endtask

  // ===============================================================
  // Background traffic
  // ===============================================================
  bit feed_stop = 1'b0;
  bit feed_done = 1'b0;

  task automatic feed_until_stopped(int kind, int depth = 3);
    window_scene scene;
    feed_done = 1'b0;
    while (!feed_stop) begin
      if (most_queued() >= depth) begin
        @(posedge clk);
        continue;
      end
      case (kind)
        1: scene = random_scene(window_counter, 1'b0);
        2: scene = random_scene(window_counter, 1'b1);
        3: scene = uneven_scene(window_counter);
        default: scene = random_scene(window_counter, 1'b1, 20);
      endcase
      push_scene(scene);
      window_counter++;
    end
    feed_done = 1'b1;
  endtask

  task automatic stop_feeding();
    feed_stop = 1'b1;
    while (!feed_done) @(posedge clk);
    feed_stop = 1'b0;
  endtask

  // Pulse rst_n, cfg_rst_n or both at their minimum lengths from a random point
  task automatic pulse_resets(bit clock_domain, bit config_domain, bit access_after = 1'b1);
    logic [31:0] data;
    bit error;
    bit acknowledged;
    real length;
    length = clock_domain ? rst_length_ns() : cfg_rst_length_ns();
    if (clock_domain && config_domain && cfg_rst_length_ns() > length) length = cfg_rst_length_ns();
    random_point();
    if (clock_domain) rst_n = 1'b0;
    if (config_domain) cfg_rst_n = 1'b0;
    #(length);
    if (clock_domain) rst_n = 1'b1;
    if (config_domain) cfg_rst_n = 1'b1;

    // Access in the first cfg_clk cycle after the reset ends
    if (access_after) begin
      if (clock_domain) begin
        settle_access(ADDR_CONTROL, data);
        if (data !== 32'h0) bench_error($sformatf("CONTROL reads %08h after rst_n", data));
      end else begin
        u_master.request(1'b0, ADDR_ID, 32'h0);
        u_master.answer(data, error, acknowledged);
        if (!acknowledged || error || data !== ID_VALUE)
          bench_error($sformatf("first access after cfg_rst_n: ack %0d err %0d data %08h", acknowledged, error, data));
      end
    end
  endtask

  // Reset pulse between two clk edges in test mode, which bypasses the
  // synchronizers. Every register with a reset must clear at once, so nothing
  // fitted before the pulse may leave afterwards.
  task automatic test_mode_pulse();
    logic [31:0] data;
    @(negedge clk);
    test_mode = 1'b1;
    @(posedge clk);
    #(clk_period_ns * (0.15 + 0.3 * real'(test_random.range(0, 1000)) / 1000.0));
    rst_n = 1'b0;
    #(0.1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (hit_ready[layer] !== 1'b0) bench_error($sformatf("hit%0d_ready is not 0 right after rst_n fell in test mode", layer));
    end
    if (trk_valid !== 1'b0) bench_error("trk_valid is not 0 right after rst_n fell in test mode");
    #(clk_period_ns * 0.3 - 0.1);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    settle_access(ADDR_CONTROL, data);
    if (data !== 32'h0) bench_error($sformatf("CONTROL reads %08h after a reset pulse in test mode", data));
  endtask

  // ===============================================================
  // Run: sustained workload
  // ===============================================================
  task automatic run_workload();
    longint from_cycle;
    int rate;
    int permille;
    sink_mode = READY_ALWAYS;
    start_run(1'b0);
    for (int layer = 0; layer < LAYERS; layer++) write_register(ADDR_OFFSET + 16'(layer), 32'd3000);
    write_register(ADDR_ROAD_POSITION, 32'd255);
    set_run(1'b1);
    candidate_counter = 0;
    from_cycle = cycle;
    feed(150, 0, 3);
    wait_quiet();
    check_counters();

    rate = span_rate(from_cycle);
    permille = (board.received_count == 0) ? 0 : (board.refit_count * 1000) / board.received_count;
    if (board.received_count != 16 * 150) bench_error($sformatf("%0d track words, expected %0d", board.received_count, 16 * 150));
    if (4 * board.refit_count != board.received_count)
      bench_error($sformatf("%0d refits in %0d candidates, expected exactly one in four", board.refit_count, board.received_count));
    $display("FIGURE candidates_per_kcycle %0d", rate);
    $display("FIGURE refit_permille %0d", permille);
    $display("FIGURE lanes %0d", LANES);
    $display("lane occupancy of each tile: not visible at the ports (results carry no tile number)");
    if (rate * 6 < 800 * LANES) bench_error($sformatf("%0d candidates per 1000 cycles is below the goal of %0d", rate, 800 * LANES / 6));
  endtask

  // ===============================================================
  // Run: latency of isolated windows
  // ===============================================================
  localparam int CROWDED_ROADS [2] = '{1, 3};

  task automatic run_latency();
    window_scene scene;
    int base;
    int slope;
    int start_time;
    longint isolated_worst;
    int crowded_worst;
    int later_worst;
    longint worst;
    sink_mode = READY_ALWAYS;
    start_run(1'b0);
    for (int layer = 0; layer < LAYERS; layer++) write_register(ADDR_OFFSET + 16'(layer), 32'd3000);
    write_register(ADDR_ROAD_POSITION, 32'd255);
    set_run(1'b1);
    wait_quiet();

    for (int variant = 0; variant < 9; variant++) begin
      scene = new(window_counter);
      window_counter++;
      base = scene_random.range(-600, 600);
      slope = scene_random.range(-40, 40);
      start_time = scene_random.range(0, 800);
      case (variant % 3)
        0: add_track(scene, 20 + variant, base, slope, start_time);
        1: add_track(scene, 40 + variant, base, slope, start_time, '1, variant % LAYERS, 120);
        default: begin
          // Seed at strip 62 with 31 clusters ahead of it on one layer, and a refit
          for (int strip = 0; strip < 62; strip += 2)
            scene.add_hit(variant % LAYERS == SEED_LAYER ? 0 : variant % LAYERS,
                          hit_word(0, strip, scene_random.range(-900, 900), start_time));
          add_track(scene, 62, base, slope, start_time, '1, (variant + 1) % LAYERS, -120);
        end
      endcase
      scene.close();
      scene.align_ends();
      push_scene(scene);
      wait_quiet(60);
    end
    if (board.received_count != 9) bench_error($sformatf("%0d track words from 9 isolated windows", board.received_count));
    isolated_worst = board.worst_latency;
    $display("isolated windows: worst latency %0d cycles", isolated_worst);
    if (board.worst_latency > 56) bench_error($sformatf("latency of %0d cycles is over the limit of 56", board.worst_latency));

    // A window right behind one whose seed leaves 31 records of another layer
    // unread: the builder must not read them, so the second keeps the limit.
    board.worst_latency = 0;
    for (int variant = 0; variant < 2 * LAYERS; variant++) begin
      if (variant % LAYERS == SEED_LAYER) continue;
      scene = new(window_counter);
      window_counter++;
      for (int strip = 0; strip < 64; strip += 2) scene.add_hit(variant % LAYERS, hit_word(0, strip, 7 * strip, 300));
      add_track(scene, 1, 0, 0, 300, ~(6'b1 << (variant % LAYERS)));
      scene.close();
      push_scene(scene);
      scene = new(window_counter);
      window_counter++;
      add_track(scene, (variant < LAYERS) ? 60 : 5, 100, 10, 400);
      scene.close();
      push_scene(scene);
      wait_quiet(60);
    end
    $display("latency of a window behind a long one: %0d cycles", board.worst_latency);
    if (board.worst_latency > 56)
      bench_error($sformatf("a window behind a long one took %0d cycles, over the limit of 56", board.worst_latency));
    check_counters();

    // Crowded windows are isolated windows too, so they count in the figure
    crowded_latency(crowded_worst);
    later_window_latency(later_worst);
    worst = isolated_worst;
    if (crowded_worst > worst) worst = crowded_worst;
    if (later_worst > worst) worst = later_worst;
    $display("FIGURE latency_crowded_cycles %0d", crowded_worst);
    $display("FIGURE latency_later_windows_cycles %0d", later_worst);
    $display("FIGURE latency_cycles %0d", worst);
    check_counters();
    tile_order_case();
    check_counters();
    check_accounting();
  endtask

  // One refitted candidate at SEED_STRIP. Every other layer also holds
  // single-strip clusters on every strip that the builder may search, from
  // the group of SEED_STRIP - ROAD_STRIPS to SEED_STRIP + ROAD_STRIPS, all
  // 600 position units from the seed and with times 100 apart, so that none
  // is chosen and none merges.
  function automatic window_scene crowded_scene(int number, int seed_strip, int road_strips, output int extra);
    window_scene scene;
    int base;
    int slope;
    int start_time;
    int seed_position;
    int position;
    scene = new(number);
    base = scene_random.range(-500, 500);
    slope = scene_random.range(-40, 40);
    start_time = scene_random.range(300, 800);
    seed_position = track_position(base, slope, SEED_LAYER);
    extra = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int strip = 8 * ((seed_strip - road_strips) / 8); strip <= seed_strip + road_strips; strip++) begin
        if (strip == seed_strip) begin
          position = track_position(base, slope, layer) + ((layer == 3) ? 70 : 0);
          scene.add_hit(layer, hit_word(layer, strip, position, start_time + layer));
        end else if (layer != SEED_LAYER) begin
          position = seed_position + ((strip % 2 == 1) ? 600 : -600);
          scene.add_hit(layer, hit_word(layer, strip, position, (strip % 2 == 1) ? 100 : 0));
          if (layer == 0) extra++;
        end
      end
    end
    scene.close();
    return scene;
  endfunction

  // Worst latency of crowded windows at ROAD_STRIPS 1 and 3, for the seed
  // at each strip of group 3
  task automatic crowded_latency(output int worst);
    window_scene scene;
    int extra;
    int words;
    int refits;
    int seed_strip;
    worst = 0;
    foreach (CROWDED_ROADS[road]) begin
      stop_and_drain();
      write_register(ADDR_ROAD_STRIPS, 32'(CROWDED_ROADS[road]));
      write_register(ADDR_ROAD_POSITION, 32'd200);
      for (int layer = 0; layer < LAYERS; layer++) write_register(ADDR_VELOCITY + 16'(layer), 32'd128);
      set_run(1'b1);
      for (int place = 0; place < 8; place++) begin
        seed_strip = 8 * 3 + place;
        words = board.received_count;
        refits = board.refit_count;
        board.worst_latency = 0;
        scene = crowded_scene(window_counter, seed_strip, CROWDED_ROADS[road], extra);
        window_counter++;
        push_scene(scene);
        wait_quiet(60);
        $display("crowded window: ROAD_STRIPS %0d, seed at strip %0d, %0d other clusters a layer, %0d cycles",
                 CROWDED_ROADS[road], seed_strip, extra, board.worst_latency);
        if (board.received_count - words != 1 || board.refit_count - refits != 1)
          bench_error($sformatf("crowded window with the seed at strip %0d (ROAD_STRIPS %0d): %0d track words, %0d refitted, expected one refitted",
                                seed_strip, CROWDED_ROADS[road], board.received_count - words, board.refit_count - refits));
        if (board.worst_latency > 56)
          bench_error($sformatf("crowded window with the seed at strip %0d (ROAD_STRIPS %0d, %0d other clusters a layer) took %0d cycles, over the limit of 56",
                                seed_strip, CROWDED_ROADS[road], extra, board.worst_latency));
        if (board.worst_latency > worst) worst = int'(board.worst_latency);
      end
    end
  endtask

  // ===============================================================
  // Latency with later windows ahead on some layers
  // ===============================================================
  localparam int LATE_LAYERS [2] = '{1, 4};

  // Refitted track at SEED_STRIP, and on every other layer a single-strip
  // cluster at each strip set in CROWD, 700 position units from the seed
  // and 100 apart in time from its neighbours
  function automatic window_scene later_crowded_scene(int number, int seed_strip, logic [63:0] crowd);
    window_scene scene;
    int base;
    int slope;
    int start_time;
    int seed_position;
    int position;
    scene = new(number);
    base = scene_random.range(-500, 500);
    slope = scene_random.range(-40, 40);
    start_time = scene_random.range(300, 800);
    seed_position = track_position(base, slope, SEED_LAYER);
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int strip = 0; strip < 64; strip++) begin
        if (strip == seed_strip) begin
          position = track_position(base, slope, layer) + ((layer == 3) ? 70 : 0);
          scene.add_hit(layer, hit_word(layer, strip, position, start_time + layer));
        end else if (layer != SEED_LAYER && crowd[strip]) begin
          position = seed_position + ((strip % 2 == 1) ? 700 : -700);
          scene.add_hit(layer, hit_word(layer, strip, position, (strip % 2 == 1) ? 100 : 0));
        end
      end
    end
    scene.close();
    return scene;
  endfunction

  // One record on every layer but the seed layer, so no candidate
  function automatic window_scene later_scene(int number, int strip);
    window_scene scene;
    scene = new(number);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer != SEED_LAYER) scene.add_hit(layer, hit_word(layer, strip, scene_random.range(-900, 900), 200));
    end
    scene.close();
    return scene;
  endfunction

  // Window W and LATER windows after it, all from cycle 0. The seed layer
  // sends its hit and then every end marker without a gap. The other layers
  // send W and then each later window as one hit and its marker, except
  // LATE_LAYER, which holds back its marker of W until three cycles after
  // the others are done and then follows with its later windows.
  task automatic later_window_case(int seed_strip, logic [63:0] crowd, int later, int late_layer, output int latency);
    window_scene scene;
    source_item_t item;
    int first;
    int hits;
    int last;
    int words;
    int refits;
    int windows;
    int drops;
    int held;
    longint planned;
    longint marker_at;

    words = board.received_count;
    refits = board.refit_count;
    windows = model.windows_built;
    drops = model.window_drops;
    held = held_offers;
    board.worst_latency = 0;

    // Window W with the late marker
    first = window_counter & 255;
    scene = later_crowded_scene(first, seed_strip, crowd);
    hits = scene.hits[late_layer];
    last = scene.items[late_layer].size() - 1;
    item = scene.items[late_layer][last];
    item.gap = 16'(2 * later + 3);
    scene.items[late_layer][last] = item;
    planned = hits + 2 * later + 3;
    push_scene(scene);

    // Later windows
    for (int count = 1; count <= later; count++) push_scene(later_scene(first + count, 8 + 3 * count));
    window_counter += later + 1;
    wait_quiet(60);

    // Cycle 0 is one before the seed layer's marker of W
    latency = int'(board.worst_latency);
    marker_at = marker_cycle[late_layer][first] - marker_cycle[SEED_LAYER][first] + 1;
    $display("later windows: seed at strip %0d, %0d other clusters a layer, %0d later windows, layer %0d last at cycle %0d, %0d cycles",
             seed_strip, hits - 1, later, late_layer, marker_at, latency);

    if (board.received_count - words != 1 || board.refit_count - refits != 1)
      bench_error($sformatf("seed at strip %0d with %0d later windows (layer %0d last): %0d track words, %0d refitted, expected one refitted",
                            seed_strip, later, late_layer, board.received_count - words, board.refit_count - refits));
    if (model.windows_built - windows != later + 1 || model.window_drops != drops)
      bench_error($sformatf("seed at strip %0d with %0d later windows: the model built %0d windows and dropped %0d",
                            seed_strip, later, model.windows_built - windows, model.window_drops - drops));
    if (held_offers != held)
      bench_error($sformatf("seed at strip %0d with %0d later windows: a hit stream was held for %0d cycles",
                            seed_strip, later, held_offers - held));
    if (marker_at != planned)
      bench_error($sformatf("seed at strip %0d with %0d later windows: layer %0d sent its marker of window %0d at cycle %0d, planned %0d",
                            seed_strip, later, late_layer, first, marker_at, planned));
    if (latency > 56)
      bench_error($sformatf("seed at strip %0d with %0d later windows ahead on layer %0d took %0d cycles, over the limit of 56",
                            seed_strip, later, late_layer, latency));
  endtask

  // Worst latency with up to six later windows ahead, at ROAD_STRIPS 3, for
  // a seed at strip 41 in a crowded road and one at strip 63 behind 28 records
  task automatic later_window_latency(output int worst);
    logic [63:0] crowd;
    int seed_strip;
    int latency;
    worst = 0;
    stop_and_drain();
    write_register(ADDR_ROAD_STRIPS, 32'd3);
    write_register(ADDR_ROAD_POSITION, 32'd200);
    write_register(ADDR_RESIDUAL_CUT, 32'd32);
    for (int layer = 0; layer < LAYERS; layer++) begin
      write_register(ADDR_VELOCITY + 16'(layer), 32'd128);
      write_register(ADDR_OFFSET + 16'(layer), 32'd3000);
    end
    set_run(1'b1);
    repeat (20) @(posedge clk);

    for (int shape = 0; shape < 2; shape++) begin
      crowd = '0;
      if (shape == 0) begin
        seed_strip = 41;
        crowd[40:32] = '1;
        crowd[44:42] = '1;
      end else begin
        seed_strip = 63;
        crowd[27:0] = '1;
        crowd[62:60] = '1;
      end
      for (int later = 0; later <= 6; later++) begin
        foreach (LATE_LAYERS[entry]) begin
          later_window_case(seed_strip, crowd, later, LATE_LAYERS[entry], latency);
          if (latency > worst) worst = latency;
        end
      end
    end
  endtask

  // ===============================================================
  // Candidates of one tile in the order sent
  // ===============================================================
  // Eight straight tracks in one window, eight strips apart, none refitted.
  // A table write while drained clears the held rows, so the first
  // candidate reads row 0x3F into one tile and the other seven reuse it
  // there, one credit each. Their words must leave in index order.
  task automatic tile_order_case();
    window_scene scene;
    int first_word;
    int number;
    int index;
    logic [63:0] word;
    string order;

    stop_and_drain();
    write_register(ADDR_TABLE + 16'(ROW_WORDS * 6'h3F), model.read_setting(ADDR_TABLE + 16'(ROW_WORDS * 6'h3F)));
    set_run(1'b1);
    first_word = word_log.size();
    number = window_counter & 255;
    scene = new(window_counter);
    window_counter++;
    for (int track = 0; track < 8; track++)
      add_track(scene, 4 + 8 * track, scene_random.range(-600, 600), scene_random.range(-40, 40),
                scene_random.range(300, 800));
    scene.close();
    push_scene(scene);
    wait_quiet(60);

    order = "";
    for (int entry = first_word; entry < word_log.size(); entry++) order = {order, $sformatf(" %0d", word_log[entry][8:4])};
    $display("eight tracks to one tile: indices in the order of their words:%s", order);
    if (word_log.size() - first_word != 8)
      bench_error($sformatf("eight tracks in window %0d gave %0d track words", number, word_log.size() - first_word));
    for (int entry = first_word; entry < word_log.size() && entry < first_word + 8; entry++) begin
      word = word_log[entry];
      index = entry - first_word;
      if (word[9] || word[15:10] != 6'h3F || word[3:0] != 4'(number) || int'(word[8:4]) != index) begin
        bench_error($sformatf("eight tracks to one tile: word %0d is %s, expected index %0d of window %0d, full mask, no refit",
                              index, describe_word(word), index, number & 15));
        break;
      end
    end
  endtask

  // ===============================================================
  // Run: random back-pressure
  // ===============================================================
  task automatic run_backpressure();
    sink_mode = READY_RANDOM;
    start_run();
    fork
      begin
        feed(120, 2, 3);
        sink_mode = READY_SPARSE;
        feed(60, 2, 3);
        sink_mode = READY_RANDOM;
        feed(120, 1, 3);
      end
    join
    wait_quiet();
    check_counters();
    $display("backpressure: %0d track words, worst latency %0d cycles", board.received_count, board.worst_latency);
  endtask

  // ===============================================================
  // Run: sink that waits for trk_valid
  // ===============================================================
  task automatic run_ready_after_valid();
    sink_mode = READY_AFTER_VALID;
    start_run();
    feed(100, 2, 3);
    wait_quiet();
    check_counters();
  endtask

  // ===============================================================
  // Run: resets
  // ===============================================================
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] answer_data;
    bit error;
    bit acknowledged;
    bit write;
    logic [15:0] address;
    realtime fall_time;
    realtime answer_time;
    real length;

    sink_mode = READY_RANDOM;
    start_run();
    fork
      feed_until_stopped(2);
    join_none
    repeat (300) @(posedge clk);

    // Each reset alone in mid-traffic, and both together
    for (int round = 0; round < 6; round++) begin
      repeat (test_random.range(60, 400)) @(posedge clk);
      case (round % 3)
        0: pulse_resets(1'b1, 1'b0);
        1: begin
          // cfg_rst_n in the middle of an access
          @(negedge cfg_clk);
          u_master.request(1'b0, ADDR_ROAD_STRIPS, 32'h0);
          fork
            u_master.answer(answer_data, error, acknowledged);
            begin
              #(cfg_period_ns * (0.5 + real'(test_random.range(0, 40)) / 10.0));
              pulse_resets(1'b0, 1'b1);
            end
          join
        end
        default: pulse_resets(1'b1, 1'b1);
      endcase
      if (round % 3 != 1) set_run(1'b1);
      repeat (test_random.range(100, 300)) @(posedge clk);
    end

    // Sweep the reset across a register crossing
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 26; step++) begin
        @(negedge cfg_clk);
        write = (kind == 1) && (step % 2 == 1);
        address = write ? ADDR_CONTROL : ((step % 3 == 0) ? ADDR_ROAD_POSITION : ADDR_ID);
        u_master.request(write, address, 32'h1);
        fall_time = 0;
        answer_time = 0;
        length = (kind == 1) ? cfg_rst_length_ns() : rst_length_ns();
        fork
          begin
            u_master.answer(answer_data, error, acknowledged);
            answer_time = $realtime;
          end
          begin
            #(cfg_period_ns / 2.0 + real'(step) * clk_period_ns + 0.37);
            fall_time = $realtime;
            if (kind != 1) rst_n = 1'b0;
            if (kind != 0) cfg_rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
            cfg_rst_n = 1'b1;
          end
        join

        if (kind == 0) begin
          if (!acknowledged) bench_error($sformatf("sweep step %0d: access not answered across rst_n", step));
          else if (answer_time > fall_time + 4.0 * cfg_period_ns && !error)
            bench_error($sformatf("sweep step %0d: access answered without reg_err %0.1f ns after rst_n fell", step,
                                  answer_time - fall_time));
        end else if (acknowledged && answer_time > fall_time) begin
          bench_error($sformatf("sweep kind %0d step %0d: acknowledge while cfg_rst_n was low", kind, step));
        end
        if (acknowledged && !error && !write) begin
          if (address == ADDR_ID && answer_data !== ID_VALUE)
            bench_error($sformatf("sweep step %0d: ID reads %08h", step, answer_data));
          if (address == ADDR_ROAD_POSITION && answer_data !== 32'd64)
            bench_error($sformatf("sweep step %0d: ROAD_POSITION reads %08h", step, answer_data));
        end

        // Recovery: the next access is served and traffic resumes
        if (kind != 1) begin
          settle_access(ADDR_STATUS, data);
          set_run(1'b1);
        end else begin
          check_register(ADDR_CONTROL, 32'h1, "CONTROL after cfg_rst_n");
        end
        repeat (test_random.range(20, 120)) @(posedge clk);
      end
    end

    stop_feeding();
    wait_quiet();
    check_counters();

    // Short pulses in test mode under dense traffic, so that some fall in a
    // cycle in which a tile presents a result
    sink_mode = READY_ALWAYS;
    fork
      feed_until_stopped(4);
    join_none
    for (int pulse = 0; pulse < 24; pulse++) begin
      repeat (test_random.range(120, 300)) @(posedge clk);
      test_mode_pulse();
      set_run(1'b1);
    end
    stop_feeding();
    wait_quiet();
    check_counters();
    $display("resets: %0d track words checked, %0d lost to resets", board.received_count, board.lost_to_reset);
  endtask

  // ===============================================================
  // Run: registers and the coefficient table
  // ===============================================================
  task automatic run_registers();
    window_scene scene;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    logic [ROW_BITS-1:0] new_row;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    logic [15:0] settings [$];
    int other_radius [LAYERS];

    sink_mode = READY_ALWAYS;
    power_on();
    unmapped = '{16'h0007, 16'h000F, 16'h0016, 16'h0017, 16'h001E, 16'h001F, 16'h0026, 16'h002F, 16'h0036,
                 16'h0037, 16'h003E, 16'h003F, 16'h0043, 16'h0100, 16'h0FFF, 16'h1200, 16'h2000, 16'h8000, 16'hFFFF};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SEED_DROPS, ADDR_WINDOW_DROPS, ADDR_TRACKS};
    for (int layer = 0; layer < LAYERS; layer++) begin
      read_only.push_back(ADDR_ORDER_DROPS + 16'(layer));
      read_only.push_back(ADDR_CAP_DROPS + 16'(layer));
    end
    settings = '{ADDR_CLUSTER_WINDOW, ADDR_ROAD_STRIPS, ADDR_ROAD_POSITION, ADDR_RESIDUAL_CUT};
    for (int layer = 0; layer < LAYERS; layer++) begin
      settings.push_back(ADDR_VELOCITY + 16'(layer));
      settings.push_back(ADDR_OFFSET + 16'(layer));
      settings.push_back(ADDR_RADIUS + 16'(layer));
    end

    // Reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL");
    check_register(ADDR_STATUS, 32'h1, "STATUS");
    foreach (settings[entry]) check_register(settings[entry], model.read_setting(settings[entry]), "setting default");
    foreach (read_only[entry]) begin
      if (read_only[entry] != ADDR_ID && read_only[entry] != ADDR_STATUS) check_register(read_only[entry], 32'h0, "counter");
    end

    // Refused accesses
    foreach (unmapped[entry]) begin
      read_register(unmapped[entry], data, 1'b1);
      write_register(unmapped[entry], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (read_only[entry]) begin
      value = (read_only[entry] == ADDR_ID) ? ID_VALUE : ((read_only[entry] == ADDR_STATUS) ? 32'h1 : 32'h0);
      write_register(read_only[entry], ~value, 1'b1);
      check_register(read_only[entry], value, "read-only register after a write");
    end

    // Settings hold their own bits only
    foreach (settings[entry]) begin
      address = settings[entry];
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, register_bits(address), "setting written with ones");
      write_register(address, 32'h0);
      check_register(address, 32'h0, "setting written with zero");
      value = 32'(test_random.next());
      write_register(address, value);
      check_register(address, value & register_bits(address), "setting written with a random value");
    end

    // rst_n restores the defaults and keeps the table
    write_table_row(5, {test_random.next(), test_random.next(), test_random.next(), test_random.next()});
    pulse_resets(1'b1, 1'b0);
    foreach (settings[entry]) check_register(settings[entry], model.read_setting(settings[entry]), "setting after rst_n");
    for (int word = 0; word < ROW_WORDS; word++)
      check_register(ADDR_TABLE + 16'(8 * 5 + word), model.read_setting(ADDR_TABLE + 16'(8 * 5 + word)), "table word after rst_n");

    // RUN set: settings and table refused, CONTROL accepted
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'h1, "CONTROL written with ones");
    check_register(ADDR_STATUS, 32'h2, "STATUS with RUN set");
    foreach (settings[entry]) write_register(settings[entry], ~model.read_setting(settings[entry]), 1'b1);
    write_register(ADDR_TABLE + 16'd3, 32'h1234_5678, 1'b1);
    read_register(ADDR_TABLE + 16'd3, data, 1'b1);
    foreach (settings[entry]) check_register(settings[entry], model.read_setting(settings[entry]), "setting after a refused write");
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_STATUS, 32'h1, "STATUS after RUN was cleared with no traffic");

    // Back-to-back requests: reg_req held through the acknowledge starts the next
    chain_access();

    // Whole table, read back in part, unused row bits kept
    load_table(DEFAULT_RADIUS);
    write_register(ADDR_TABLE + 16'(8 * 9 + 7), 32'hFFFF_FFFF);
    for (int row = 0; row < TABLE_ROWS; row += 9) begin
      for (int word = 0; word < ROW_WORDS; word++)
        check_register(ADDR_TABLE + 16'(8 * row + word), model.read_setting(ADDR_TABLE + 16'(8 * row + word)), "table word");
    end
    write_table_row(9, coefficient_row(9, DEFAULT_RADIUS));

    // Full-mask traffic, so that the tiles hold row 0x3F
    for (int layer = 0; layer < LAYERS; layer++) write_register(ADDR_OFFSET + 16'(layer), 32'd3000);
    write_register(ADDR_ROAD_POSITION, 32'd255);
    push_scene(empty_scene(window_counter));
    window_counter++;
    set_run(1'b1);
    candidate_counter = 1;
    feed(12, 0, 3);
    wait_quiet();
    stop_and_drain();

    // New row 0x3F while drained: the next candidates must use it
    other_radius = '{-410, -230, -70, 90, 230, 350};
    new_row = coefficient_row(6'h3F, other_radius);
    if (new_row == model.rows[6'h3F]) bench_error("new row 0x3F equals the old one");
    write_table_row(6'h3F, new_row);
    set_run(1'b1);
    feed(12, 0, 3);
    wait_quiet();

    // Table and settings refused during traffic, results unchanged
    fork
      feed(30, 0, 3);
      begin
        repeat (60) @(posedge clk);
        write_register(ADDR_TABLE + 16'(8 * 6'h3F), 32'h0000_1FFF, 1'b1);
        read_register(ADDR_TABLE + 16'(8 * 6'h3F), data, 1'b1);
        write_register(ADDR_RESIDUAL_CUT, 32'd1, 1'b1);
        write_register(ADDR_CONTROL, 32'h1);
        check_register(ADDR_STATUS, 32'h2, "STATUS during traffic");
      end
    join
    wait_quiet();
    stop_and_drain();
    check_register(ADDR_TABLE + 16'(8 * 6'h3F), model.read_setting(ADDR_TABLE + 16'(8 * 6'h3F)), "row 0x3F after a refused write");
    check_counters();

    // Order-drop counters stop at 65535
    set_run(1'b1);
    scene = new(window_counter);
    window_counter++;
    for (int layer = 0; layer < LAYERS; layer++) begin
      scene.add_hit(layer, hit_word(layer, 63, 10, 100));
      for (int count = 0; count < 65540; count++) scene.add_hit(layer, {6'd0, 26'(count)});
    end
    scene.close();
    push_scene(scene);
    wait_quiet(40, 80000);
    if (model.order_drops[0] != 65535) bench_error("the saturation window did not reach the model");
    check_counters();

    // cfg_rst_n right after a write has crossed, with another write offered
    stop_and_drain();
    for (int step = 0; step < 3; step++) begin
      reset_after_crossing(clk_period_ns, step);
      reset_after_crossing(15.0, step);
    end
  endtask

  // A write of ROAD_POSITION starts at cfg_clk edge E0. cfg_rst_n falls
  // after the clk side's first synchronizer stage has caught the request and
  // before E1, the next cfg_clk edge, at which the master offers a write of
  // RESIDUAL_CUT while the port is in reset. Only ROAD_POSITION may change,
  // and only to its own data. STEP places the reset between those edges.
  //
  // The clk side loads the fields up to three clk cycles after E0. With clk
  // at 15 ns that is after E1, as at 7.3 ns in a layout whose request path is
  // slower than its field paths, so a change of the fields in reset shows at
  // the ports; at 7.3 ns and zero delay it cannot.
  task automatic reset_after_crossing(real period_ns, int step);
    logic [31:0] data;
    logic [31:0] answer_data;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [15:0] settings [$];
    real nominal_ns;
    realtime first_edge;
    realtime caught;
    bit error;
    bit acknowledged;
    string name;

    name = $sformatf("cfg_rst_n after a crossed write (clk %0.1f ns, step %0d)", period_ns, step);
    first_data = 32'(300 + 10 * step + int'(period_ns));
    second_data = 32'(1000 + 10 * step + int'(period_ns));
    nominal_ns = clk_period_ns;
    clk_period_ns = period_ns;

    // The port starts a request only once the last answer has gone
    repeat (6) @(negedge cfg_clk);
    u_master.request(1'b1, ADDR_ROAD_POSITION, first_data);
    @(posedge cfg_clk);
    first_edge = $realtime;
    #(0.01);
    @(posedge clk);
    caught = $realtime;
    #((first_edge + cfg_period_ns - caught) * (0.1 + 0.4 * real'(step)) - 0.001);
    cfg_rst_n = 1'b0;
    u_master.request(1'b1, ADDR_RESIDUAL_CUT, second_data);
    @(posedge cfg_clk);
    u_master.answer(answer_data, error, acknowledged);
    if (acknowledged) bench_error($sformatf("%s: acknowledge while cfg_rst_n was low", name));
    #(cfg_rst_length_ns());
    cfg_rst_n = 1'b1;
    clk_period_ns = nominal_ns;
    repeat (3) @(posedge cfg_clk);

    // The crossed write may have acted, nothing else
    read_register(ADDR_ROAD_POSITION, data);
    $display("%s: ROAD_POSITION %s", name, (data === first_data) ? "written" : "unchanged");
    if (data === first_data) begin
      apply_write(ADDR_ROAD_POSITION, first_data);
    end else if (data !== model.read_setting(ADDR_ROAD_POSITION)) begin
      bench_error($sformatf("%s: ROAD_POSITION reads %08h, expected %08h or %08h", name, data,
                            model.read_setting(ADDR_ROAD_POSITION), first_data));
      write_register(ADDR_ROAD_POSITION, model.read_setting(ADDR_ROAD_POSITION));
    end
    check_register(ADDR_CONTROL, 32'h0, {name, ": CONTROL"});
    settings = '{ADDR_CLUSTER_WINDOW, ADDR_ROAD_STRIPS, ADDR_RESIDUAL_CUT};
    for (int layer = 0; layer < LAYERS; layer++) begin
      settings.push_back(ADDR_VELOCITY + 16'(layer));
      settings.push_back(ADDR_OFFSET + 16'(layer));
      settings.push_back(ADDR_RADIUS + 16'(layer));
    end
    foreach (settings[entry]) begin
      read_register(settings[entry], data);
      if (data !== model.read_setting(settings[entry])) begin
        bench_error($sformatf("%s: register %04h reads %08h, expected %08h", name, settings[entry], data,
                              model.read_setting(settings[entry])));
        write_register(settings[entry], model.read_setting(settings[entry]));
      end
    end
  endtask

  // Writes and reads chained with no idle cycle between them
  task automatic chain_access();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    bit writes [$];
    logic [31:0] data;
    bit error;
    bit acknowledged;
    addresses = '{ADDR_CLUSTER_WINDOW, ADDR_CLUSTER_WINDOW, ADDR_ID, ADDR_ROAD_POSITION, ADDR_ROAD_POSITION,
                  ADDR_CLUSTER_WINDOW, ADDR_CLUSTER_WINDOW, ADDR_ROAD_POSITION, ADDR_ROAD_POSITION, ADDR_STATUS};
    values = '{32'd17, 32'd17, ID_VALUE, 32'd300, 32'd300, 32'd5, 32'd5, 32'd64, 32'd64, 32'h1};
    writes = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    @(negedge cfg_clk);
    for (int entry = 0; entry < addresses.size(); entry++) begin
      u_master.request(writes[entry], addresses[entry], values[entry]);
      u_master.answer(data, error, acknowledged, entry + 1 < addresses.size());
      if (!acknowledged || error) bench_error($sformatf("chained access %0d to %04h: ack %0d err %0d", entry, addresses[entry], acknowledged, error));
      else if (writes[entry]) apply_write(addresses[entry], values[entry]);
      else if (data !== values[entry])
        bench_error($sformatf("chained read of %04h gave %08h, expected %08h", addresses[entry], data, values[entry]));
    end
  endtask

  // ===============================================================
  // Run: limits
  // ===============================================================
  function automatic window_scene alternating_scene(int number, logic [LAYERS-1:0] layers, int strips);
    window_scene scene;
    scene = new(number);
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int strip = 0; strip < 64; strip++) begin
        if (layers[layer] && strip < strips) scene.add_hit(layer, hit_word(layer, strip, 7 * strip - 200, (strip % 2) ? 300 : 100));
        else if (!layers[layer] && strip % 5 == 0) scene.add_hit(layer, hit_word(layer, strip, 7 * strip - 200, 100));
      end
    end
    scene.close();
    return scene;
  endfunction

  // Row with chosen weights; weights of other layers are left in on purpose
  function automatic logic [ROW_BITS-1:0] weight_row(int intercept [LAYERS], int slope [LAYERS], int time_weight [LAYERS]);
    logic [ROW_BITS-1:0] row;
    row = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      row[WEIGHT_BITS * layer +: WEIGHT_BITS] = WEIGHT_BITS'(intercept[layer]);
      row[WEIGHT_BITS * (LAYERS + layer) +: WEIGHT_BITS] = WEIGHT_BITS'(slope[layer]);
      row[WEIGHT_BITS * (2 * LAYERS + layer) +: WEIGHT_BITS] = WEIGHT_BITS'(time_weight[layer]);
    end
    return row;
  endfunction

  task automatic run_limits();
    window_scene scene;
    int stuck_transfers;
    bit any_low;
    longint from_cycle;
    int rate;
    int bound;
    int first_hits;
    int first_refits;

    sink_mode = READY_ALWAYS;
    start_run(1'b0);
    for (int layer = 0; layer < LAYERS; layer++) write_register(ADDR_OFFSET + 16'(layer), 32'd3000);
    set_run(1'b1);

    // 33 and 64 clusters in a window while every ring is full
    sink_mode = READY_HOLD_LOW;
    for (int count = 0; count < 16; count++) begin
      case (count)
        4: scene = alternating_scene(window_counter, 6'b000010, 33);
        6: scene = alternating_scene(window_counter, 6'b001101, 64);
        9: scene = alternating_scene(window_counter, 6'b111111, 64);
        default: scene = random_scene(window_counter, 1'b0);
      endcase
      push_scene(scene);
      window_counter++;
    end
    stuck_transfers = -1;
    while (stuck_transfers != hit_transfers) begin
      stuck_transfers = hit_transfers;
      repeat (300) @(posedge clk);
    end
    any_low = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) any_low |= (hit_ready[layer] === 1'b0);
    if (sources_empty() || !any_low) bench_error("the cluster rings never filled with trk_ready held low");
    sink_mode = READY_ALWAYS;
    wait_quiet();
    if (model.cap_drops[1] < 1 || model.cap_drops[2] < 32) bench_error("cap cases did not reach the model");

    // Strips out of order: 10, 30, 12 on layer 1
    scene = new(window_counter);
    window_counter++;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer == 1) begin
        scene.add_hit(layer, hit_word(layer, 10, 100, 200));
        scene.add_hit(layer, hit_word(layer, 30, 300, 200));
        scene.add_hit(layer, hit_word(layer, 12, 120, 200));
      end else begin
        scene.add_hit(layer, hit_word(layer, 10, 100, 200));
        scene.add_hit(layer, hit_word(layer, 12, 120, 200));
        scene.add_hit(layer, hit_word(layer, 30, 300, 200));
      end
    end
    scene.close();
    push_scene(scene);
    wait_quiet();
    if (model.order_drops[1] != 1) bench_error("out-of-order case did not reach the model");

    // Three, four and five hits, outliers and seed drops
    stop_and_drain();
    write_register(ADDR_ROAD_POSITION, 32'd400);
    set_run(1'b1);
    first_refits = board.refit_count;
    scene = new(window_counter);
    window_counter++;
    add_track(scene, 3, 200, 20, 100, 6'b001110, 3, 150);
    add_track(scene, 8, -300, -30, 150, 6'b110101, 4, -150);
    add_track(scene, 13, 50, 10, 200, 6'b001111, 2, 140);
    add_track(scene, 18, 400, 0, 250, 6'b011111, 0, 160);
    add_track(scene, 23, -100, 25, 300, 6'b001100);
    add_track(scene, 28, 700, -15, 350, 6'b000100);
    add_track(scene, 33, 10, 5, 400, 6'b101100, 5, 155);
    add_track(scene, 38, -700, 35, 450, 6'b111111, 1, -160);
    scene.close();
    push_scene(scene);
    wait_quiet();
    if (board.refit_count - first_refits < 3) bench_error("mask cases gave fewer than three refits");

    // Nearest-record ties, road edges, the cluster window edge and a residual tie
    scene = new(window_counter);
    window_counter++;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer == 0) begin
        scene.add_hit(layer, hit_word(layer, 19, -50, 100));
        scene.add_hit(layer, hit_word(layer, 21, 50, 100));
      end else begin
        scene.add_hit(layer, hit_word(layer, 20, 0, 100));
      end
      case (layer)
        1: scene.add_hit(layer, hit_word(layer, 30, 400, 100));
        3: scene.add_hit(layer, hit_word(layer, 30, 401, 100));
        4: scene.add_hit(layer, hit_word(layer, 31, -400, 100));
        5: scene.add_hit(layer, hit_word(layer, 32, 0, 100));
        default: scene.add_hit(layer, hit_word(layer, 30, 0, 100));
      endcase
      if (layer >= 1 && layer <= 4) scene.add_hit(layer, hit_word(layer, 40, (layer == 1 || layer == 4) ? 0 : 200, 100));
      scene.add_hit(layer, hit_word(layer, 50, 20, 100));
      scene.add_hit(layer, hit_word(layer, 51, 30, 105));
      scene.add_hit(layer, hit_word(layer, 52, 40, 111));
    end
    scene.close();
    push_scene(scene);
    wait_quiet();

    // Empty windows, on all layers and on some
    for (int count = 0; count < 6; count++) begin
      scene = new(window_counter);
      window_counter++;
      if (count % 2 == 1) add_track(scene, 5 + count, 0, 0, 300, 6'(count * 11));
      scene.close();
      push_scene(scene);
    end
    wait_quiet();

    // Two-strip clusters, eight a layer: n/(h+1) seeds a cycle
    from_cycle = cycle;
    first_hits = board.received_count;
    for (int count = 0; count < 40; count++) begin
      while (most_queued() >= 3) @(posedge clk);
      scene = new(window_counter);
      window_counter++;
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int cluster = 0; cluster < 8; cluster++) begin
          scene.add_hit(layer, hit_word(layer, 8 * cluster, 50 * cluster - 150, 200 + cluster));
          scene.add_hit(layer, hit_word(layer, 8 * cluster + 1, 50 * cluster - 150, 201 + cluster));
        end
      end
      scene.close();
      push_scene(scene);
    end
    wait_quiet();
    rate = span_rate(from_cycle);
    bound = 1000 * 8 / 17;
    $display("two-strip clusters: %0d candidates per 1000 cycles, input bound n/(h+1) = %0d", rate, bound);
    if (board.received_count - first_hits != 320) bench_error("two-strip windows gave the wrong number of candidates");
    if (10 * rate < 9 * bound) bench_error($sformatf("two-strip rate %0d is below 90%% of n/(h+1) = %0d", rate, bound));

    // Rounding at exact halves on three-hit masks, and weights outside the mask
    stop_and_drain();
    write_table_row(6'h0E, weight_row('{0, 0, 1024, 0, 2000, 0}, '{0, 0, -1024, 0, 0, 0}, '{0, 0, 1024, 0, 0, 3000}));
    write_table_row(6'h07, weight_row('{1024, 2048, 0, 0, 0, 0}, '{0, 1024, 0, 0, 0, 0}, '{1024, 0, 0, 0, 0, 0}));
    set_run(1'b1);
    scene = new(window_counter);
    window_counter++;
    for (int count = 0; count < 6; count++) begin
      add_track(scene, 4 * count, 2 * count - 5, 0, 2 * count - 5, 6'b001110);
      add_track(scene, 4 * count + 2, 2 * count - 7, 0, 2 * count - 7, 6'b000111);
    end
    add_track(scene, 30, 0, 0, 3, 6'b011110, 4, 180);
    scene.close();
    push_scene(scene);
    wait_quiet();

    // Saturation of intercept and slope with large weights
    stop_and_drain();
    for (int layer = 0; layer < LAYERS; layer++) begin
      write_register(ADDR_VELOCITY + 16'(layer), 32'd255);
      write_register(ADDR_OFFSET + 16'(layer), 32'd3072);
      write_register(ADDR_RADIUS + 16'(layer), 32'd0);
    end
    write_register(ADDR_RESIDUAL_CUT, 32'd65535);
    write_table_row(6'h3F, weight_row('{8191, 8191, 8191, 8191, 8191, 8191}, '{-8192, -8192, -8192, -8192, -8192, -8192},
                                      '{8191, 8191, 8191, 8191, 8191, 8191}));
    set_run(1'b1);
    scene = new(window_counter);
    window_counter++;
    for (int layer = 0; layer < LAYERS; layer++) begin
      scene.add_hit(layer, {6'd10, 13'd8191, 13'd0});
      scene.add_hit(layer, {6'd20, 13'd0, 13'd8191});
      scene.add_hit(layer, {6'd30, 13'd0, 13'd0});
    end
    scene.close();
    push_scene(scene);
    wait_quiet();
    check_counters();
  endtask

  // ===============================================================
  // Run: realignment after rst_n with the source running on
  // ===============================================================
  task automatic run_realign();
    window_scene scene;
    logic [LAYERS-1:0] ahead;

    sink_mode = READY_RANDOM;
    start_run();
    feed(6, 1, 3);
    wait_quiet();

    // Some layers one window ahead when rst_n falls
    for (int round = 0; round < 2; round++) begin
      ahead = (round == 0) ? 6'b000111 : 6'b101010;
      scene = random_scene(window_counter, 1'b0);
      window_counter++;
      push_scene(scene, ahead);
      while (!sources_empty()) @(posedge clk);
      repeat (30) @(posedge clk);
      pulse_resets(1'b1, 1'b0);
      set_run(1'b1);
      push_scene(scene, ~ahead);
      feed(8, 1, 3);
      wait_quiet();
      check_counters();
      if (model.window_drops == 0) bench_error("layers one window apart gave no alignment drop in the model");
    end

    // Layers drifted apart under back-pressure, rst_n at random points
    fork
      feed_until_stopped(3, 9);
    join_none
    for (int round = 0; round < 5; round++) begin
      sink_mode = READY_HOLD_LOW;
      repeat (test_random.range(100, 500)) @(posedge clk);
      sink_mode = READY_RANDOM;
      repeat (test_random.range(0, 60)) @(posedge clk);
      pulse_resets(1'b1, 1'b0);
      set_run(1'b1);
      repeat (test_random.range(200, 500)) @(posedge clk);
    end
    stop_feeding();
    wait_quiet();
    check_counters();
    $display("realign: %0d windows dropped by alignment since the last reset, %0d words lost to resets",
             model.window_drops, board.lost_to_reset);
  endtask

  // ===============================================================
  // Settings for the drain and random runs
  // ===============================================================
  task automatic random_settings(bit radii);
    int radius [LAYERS];
    write_register(ADDR_CLUSTER_WINDOW, 32'(test_random.range(0, 40)));
    write_register(ADDR_ROAD_STRIPS, 32'(test_random.range(0, 3)));
    write_register(ADDR_ROAD_POSITION, 32'(test_random.range(0, 500)));
    write_register(ADDR_RESIDUAL_CUT, 32'(test_random.range(0, 200)));
    for (int layer = 0; layer < LAYERS; layer++) begin
      write_register(ADDR_VELOCITY + 16'(layer), 32'(test_random.range(16, 255)));
      write_register(ADDR_OFFSET + 16'(layer), 32'(test_random.range(0, 4000)));
    end
    if (radii) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        radius[layer] = test_random.range(-900, 900);
        write_register(ADDR_RADIUS + 16'(layer), 32'(radius[layer]));
      end
      load_table(model.settings.radius);
    end
  endtask

  // ===============================================================
  // Run: stop with RUN and resume
  // ===============================================================
  task automatic run_drain();
    sink_mode = READY_RANDOM;
    start_run();
    fork
      feed_until_stopped(2);
    join_none
    for (int round = 0; round < 6; round++) begin
      repeat (test_random.range(100, 700)) @(posedge clk);

      // A waiting track word keeps DRAINED low after RUN is cleared
      if (round == 0) begin
        sink_mode = READY_HOLD_LOW;
        while (trk_valid !== 1'b1) @(posedge clk);
        write_register(ADDR_CONTROL, 32'h0);
        write_register(ADDR_CLUSTER_WINDOW, 32'd7, 1'b1);
        write_register(ADDR_TABLE + 16'd17, 32'd7, 1'b1);
        check_register(ADDR_STATUS, 32'h0, "STATUS with a track word waiting");
        sink_mode = READY_RANDOM;
      end
      stop_and_drain();
      repeat (test_random.range(0, 100)) @(posedge clk);
      random_settings(1'b0);
      check_register(ADDR_ROAD_STRIPS, 32'(model.settings.road_strips), "ROAD_STRIPS while drained");
      set_run(1'b1);
    end
    stop_feeding();
    wait_quiet();
    check_counters();
    if (model.window_drops != 0) bench_error("windows were dropped by alignment in a run without resets");

    // RUN cleared inside a sparse window: every layer must go on accepting
    sink_mode = READY_ALWAYS;
    ready_held_check = 1'b1;
    push_scene(sparse_scene(window_counter));
    window_counter++;
    while (!(inside_window[0] && inside_window[1] && inside_window[2] && inside_window[3] && inside_window[4] &&
             inside_window[5])) @(posedge clk);
    stop_and_drain();
    ready_held_check = 1'b0;
    set_run(1'b1);

    // Layer 0 one, ten and twelve windows behind the others after rst_n
    sink_mode = READY_ALWAYS;
    stop_far_apart('{1, 0, 0, 0, 0, 0}, 0);
    stop_far_apart('{10, 0, 0, 0, 0, 0}, 0);
    stop_far_apart('{12, 0, 0, 0, 0, 0}, 0);

    // Layers 4 and 5 behind layers 0 to 3, still closing windows when RUN is cleared
    stop_far_apart('{0, 0, 0, 0, 6, 6}, 30);
    stop_far_apart('{0, 0, 0, 0, 3, 9}, 30);
    stop_far_apart('{0, 0, 0, 0, 8, 2}, 30);
  endtask

  // Withdraw whatever the sources still offer
  task automatic withdraw_sources();
    @(negedge clk);
    for (int layer = 0; layer < LAYERS; layer++) begin
      source[layer].delete();
      offered[layer] = 1'b0;
      head_started[layer] = 1'b0;
      queued_windows[layer] = 0;
    end
  endtask

  // After rst_n, layer L synchronizes on the marker of window
  // W+DISTANCE-1-LAG[L], DISTANCE being the largest lag, and then closes
  // windows up to W+DISTANCE-1 with one hit each, the marker PACE cycles
  // after the hit. The layers without lag pass those windows at their
  // synchronizing marker. RUN is cleared before those layers keep a window
  // (with a pace, as soon as every layer is synchronized), and then every
  // source offers the following windows. Every layer must stop after
  // W+DISTANCE-1, each lagging layer's windows must be dropped by alignment
  // and counted, and DRAINED must rise.
  task automatic stop_far_apart(int lag [LAYERS], int pace);
    window_scene scene;
    logic [31:0] status;
    logic [31:0] data;
    logic [LAYERS-1:0] lagging;
    logic [LAYERS-1:0] layers;
    string name;
    int distance;
    int drops;
    int taken;
    int first;
    int target;
    int low;
    int high;
    int transfers;
    int leaders_left;
    int laggards_left;
    longint start;
    longint quiet_since;
    bit drained;
    bit all_synchronized;

    distance = 0;
    drops = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      lagging[layer] = lag[layer] > 0;
      drops += lag[layer];
      if (lag[layer] > distance) distance = lag[layer];
    end
    name = $sformatf("layers %0d %0d %0d %0d %0d %0d windows behind", lag[0], lag[1], lag[2], lag[3], lag[4], lag[5]);

    pulse_resets(1'b1, 1'b0);
    set_run(1'b1);
    first = window_counter & 255;
    for (int layer = 0; layer < LAYERS; layer++)
      push_scene(empty_scene(first + distance - 1 - lag[layer]), 6'(1 << layer));
    for (int count = 0; count < distance; count++) begin
      layers = '0;
      for (int layer = 0; layer < LAYERS; layer++) layers[layer] = lag[layer] >= distance - count;
      scene = new(first + count);
      add_track(scene, 20, scene_random.range(-500, 500), scene_random.range(-40, 40), scene_random.range(0, 800));
      scene.close(pace);
      push_scene(scene, layers);
    end
    window_counter = first + distance;
    target = (first + distance - 1) & 255;

    // The other layers take their marker; the lagging ones take their windows or stall
    start = cycle;
    quiet_since = cycle;
    transfers = hit_transfers;
    while (cycle - start < 3000) begin
      @(posedge clk);
      if (hit_transfers != transfers) begin
        transfers = hit_transfers;
        quiet_since = cycle;
      end
      leaders_left = 0;
      laggards_left = 0;
      all_synchronized = 1'b1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (lagging[layer]) laggards_left += source[layer].size();
        else leaders_left += source[layer].size();
        all_synchronized &= synchronized[layer];
      end
      if (leaders_left == 0 && (pace > 0 ? all_synchronized : (laggards_left == 0 || cycle - quiet_since > 200))) break;
    end
    taken = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (lagging[layer] && synchronized[layer]) taken += (last_marker[layer] - (first + distance - 1 - lag[layer])) & 255;
    end
    $display("%s: the lagging layers took %0d of their %0d windows, %0d words left on the others, RUN cleared at cycle %0d",
             name, taken, drops, leaders_left, cycle);

    low = stop_target();
    write_register(ADDR_CONTROL, 32'h0);
    high = stop_target();
    for (int count = 0; count < 3; count++) begin
      scene = new(window_counter);
      window_counter++;
      add_track(scene, 30 + count, scene_random.range(-500, 500), scene_random.range(-40, 40), scene_random.range(0, 800));
      scene.close();
      push_scene(scene);
    end

    // Each dropped window takes a few cycles and a STATUS read about 25, so
    // 2,000 cycles leave a wide margin
    start = cycle;
    drained = 1'b0;
    while (!drained && cycle - start < 2000) begin
      read_register(ADDR_STATUS, status);
      drained = status[0];
    end
    if (!drained) begin
      bench_error($sformatf("%s: DRAINED not set %0d cycles after RUN was cleared (STATUS %08h, target %0d)",
                            name, cycle - start, status, target));
      read_register(ADDR_WINDOW_DROPS, data);
      for (int layer = 0; layer < LAYERS; layer++)
        $display("layer %0d: last window %0d, inside %0d, synchronized %0d, %0d words queued, hit%0d_ready %0d", layer,
                 last_marker[layer], inside_window[layer], synchronized[layer], source[layer].size(), layer, hit_ready[layer]);
      $display("WINDOW_DROPS reads %0d, expected %0d; the model dropped %0d", data, drops, model.window_drops);
      withdraw_sources();
      pulse_resets(1'b1, 1'b0);
      return;
    end
    if (status[1]) bench_error($sformatf("STATUS %08h shows RUN after RUN was cleared", status));
    stopped_expected = 1'b1;
    check_stop_point(low, high);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (last_marker[layer] != target)
        bench_error($sformatf("%s: layer %0d stopped after window %0d, expected %0d", name, layer, last_marker[layer], target));
    end

    // The lagging layers' copies of the passed windows, dropped and counted
    read_register(ADDR_WINDOW_DROPS, data);
    if (data !== 32'(drops))
      bench_error($sformatf("%s: WINDOW_DROPS reads %0d, expected %0d", name, data, drops));
    if (model.window_drops != drops)
      bench_error($sformatf("%s: the model dropped %0d windows, expected %0d", name, model.window_drops, drops));
    check_counters();

    // Drained, so a setting and a table word can be written
    write_register(ADDR_ROAD_POSITION, 32'd100);
    check_register(ADDR_ROAD_POSITION, 32'd100, "ROAD_POSITION written after the stop");
    write_register(ADDR_TABLE + 16'd21, model.read_setting(ADDR_TABLE + 16'd21));

    // The next windows are fitted on every layer
    set_run(1'b1);
    wait_quiet();
    if (board.received_since_reset != 3)
      bench_error($sformatf("%s: %0d track words from the 3 windows after the stop", name, board.received_since_reset));
    check_counters();
  endtask

  // ===============================================================
  // Run: long random run
  // ===============================================================
  task automatic run_random();
    sink_mode = READY_RANDOM;
    start_run();
    fork
      feed_until_stopped(4);
    join_none
    for (int round = 0; round < 5; round++) begin
      sink_mode = test_random.range(0, 2) == 0 ? READY_SPARSE : READY_RANDOM;
      repeat (test_random.range(800, 1500)) @(posedge clk);
      stop_and_drain();
      random_settings(round % 2 == 1);
      set_run(1'b1);
    end
    repeat (800) @(posedge clk);
    stop_feeding();
    wait_quiet();
    check_counters();
  endtask

  `include "reset_tests.svh"

  // ===============================================================
  // Run dispatch
  // ===============================================================
  initial begin
    #(0.002);
    window_counter = test_random.range(0, 255);
    case (test_name)
      "workload":          run_workload();
      "latency":           run_latency();
      "backpressure":      begin
        run_backpressure();
        check_accounting();
      end
      "ready_after_valid": run_ready_after_valid();
      "resets":            run_resets();
      "reset_start":       run_reset_start();
      "registers":         run_registers();
      "limits":            run_limits();
      "realign":           run_realign();
      "drain":             run_drain();
      "random":            run_random();
      default:             bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
