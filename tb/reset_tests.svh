// ---------------------------------------------------------------
// reset_tests.svh : minimum-length resets and candidate accounting
// ---------------------------------------------------------------

  // ===============================================================
  // Reset helpers
  // ===============================================================
  // 26 clk cycles span one access of about six cfg_clk cycles
  localparam int SWEEP_STEPS     = 26;
  localparam int SETTLE_ATTEMPTS = 4;

  function automatic real both_length_ns();
    return (rst_length_ns() > cfg_rst_length_ns()) ? rst_length_ns() : cfg_rst_length_ns();
  endfunction

  // Hit on every layer as rst_n ends
  function automatic void offer_stray_hits();
    source_item_t item;
    item.gap = 16'd0;
    item.marker = 1'b0;
    item.data = {6'd9, 13'd1200, 13'd1100};
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (source[layer].size() == 0) source[layer].push_back(item);
    end
  endfunction

  // Withdrawn between clk edges
  task automatic withdraw_stray_hits();
    @(negedge clk);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (source[layer].size() > 0 && offered[layer] && hit_ready[layer] === 1'b1)
        bench_error($sformatf("layer %0d is ready with RUN at 0 after rst_n", layer));
      source[layer].delete();
      offered[layer] = 1'b0;
      head_started[layer] = 1'b0;
    end
  endtask

  // Read offered as the reset ends
  task automatic access_after_reset(input bit clock_reset, input logic [15:0] address, input logic [31:0] expected,
                                    input string name);
    logic [31:0] data;
    bit error;
    bit acknowledged;
    for (int attempt = 0; attempt < SETTLE_ATTEMPTS; attempt++) begin
      u_master.request(1'b0, address, 32'h0);
      u_master.answer(data, error, acknowledged);
      if (!acknowledged) begin
        bench_error($sformatf("%s: first read of %04h after the reset not acknowledged", name, address));
        return;
      end
      if (!error) begin
        if (data !== expected)
          bench_error($sformatf("%s: first read of %04h after the reset gave %08h, expected %08h", name, address, data,
                                expected));
        return;
      end
      if (!clock_reset) begin
        bench_error($sformatf("%s: first read of %04h after cfg_rst_n alone answered with reg_err", name, address));
        return;
      end
    end
    bench_error($sformatf("%s: read of %04h still refused %0d attempts after rst_n", name, address, SETTLE_ATTEMPTS));
  endtask

  // Registers with a reset at their defaults
  task automatic check_defaults(input string name);
    check_register(ADDR_ID, ID_VALUE, {name, ": ID"});
    check_register(ADDR_CONTROL, 32'h0, {name, ": CONTROL"});
    check_register(ADDR_STATUS, 32'h1, {name, ": STATUS"});
    check_register(ADDR_CLUSTER_WINDOW, 32'd5, {name, ": CLUSTER_WINDOW"});
    check_register(ADDR_ROAD_STRIPS, 32'd1, {name, ": ROAD_STRIPS"});
    check_register(ADDR_ROAD_POSITION, 32'd64, {name, ": ROAD_POSITION"});
    check_register(ADDR_RESIDUAL_CUT, 32'd32, {name, ": RESIDUAL_CUT"});
    for (int layer = 0; layer < LAYERS; layer++) begin
      check_register(ADDR_VELOCITY + 16'(layer), 32'd64, $sformatf("%s: VELOCITY_%0d", name, layer));
      check_register(ADDR_OFFSET + 16'(layer), 32'd0, $sformatf("%s: OFFSET_%0d", name, layer));
      check_register(ADDR_RADIUS + 16'(layer), 32'(DEFAULT_RADIUS[layer]) & 32'hFFF, $sformatf("%s: RADIUS_%0d", name, layer));
      check_register(ADDR_ORDER_DROPS + 16'(layer), 32'h0, $sformatf("%s: ORDER_DROPS_%0d", name, layer));
      check_register(ADDR_CAP_DROPS + 16'(layer), 32'h0, $sformatf("%s: CAP_DROPS_%0d", name, layer));
    end
    check_register(ADDR_SEED_DROPS, 32'h0, {name, ": SEED_DROPS"});
    check_register(ADDR_WINDOW_DROPS, 32'h0, {name, ": WINDOW_DROPS"});
    check_register(ADDR_TRACKS, 32'h0, {name, ": TRACKS"});
  endtask

  // ===============================================================
  // Resets from the random start
  // ===============================================================
  // Both resets fall after the first clk edge and before the first falling
  // cfg_clk edge. A register whose reset net starts at a random 0 sees no
  // falling edge in simulation and clears only at a clock edge, so nothing
  // is judged before the first one. The order sets which reset ends first:
  // 0 both together, 1 cfg_rst_n at its minimum inside rst_n, 2 rst_n at its
  // minimum and cfg_rst_n one to four cfg_clk cycles longer.
  task automatic reset_from_start(int order);
    real released;
    random_point();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    case (order)
      0: begin
        #(both_length_ns());
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        offer_stray_hits();
        access_after_reset(1'b1, ADDR_ROAD_POSITION, 32'd64, "start, both together");
      end
      1: begin
        #(cfg_rst_length_ns());
        cfg_rst_n = 1'b1;
        fork
          access_after_reset(1'b1, ADDR_ROAD_POSITION, 32'd64, "start, cfg_rst_n inside rst_n");
          begin
            #(rst_length_ns() - cfg_rst_length_ns());
            rst_n = 1'b1;
            offer_stray_hits();
          end
        join
      end
      default: begin
        #(rst_length_ns());
        rst_n = 1'b1;
        offer_stray_hits();
        released = cfg_period_ns * (1.0 + 3.0 * real'(test_random.range(0, 1000)) / 1000.0);
        #(released);
        cfg_rst_n = 1'b1;
        access_after_reset(1'b1, ADDR_ROAD_POSITION, 32'd64, "start, cfg_rst_n after rst_n");
      end
    endcase
    withdraw_stray_hits();
    check_defaults("after the reset from the random start");
  endtask

  // ===============================================================
  // Resets across a register transfer
  // ===============================================================
  // Kind 0 is rst_n alone, 1 cfg_rst_n alone and 2 both. The reset falls
  // STEP clk cycles after the rising edge that starts the access, which
  // reads ROAD_POSITION or writes CLUSTER_WINDOW. The first access after the
  // reset reads RESIDUAL_CUT, whose value differs, so that a stale answer
  // of the cut access shows. RUN is set before a reset of the clk domain,
  // which must clear it.
  task automatic reset_in_transfer(int kind, int step);
    logic [31:0] data;
    logic [31:0] answer_data;
    logic [31:0] road;
    logic [31:0] cut;
    logic [31:0] window;
    logic [31:0] window_before;
    bit error;
    bit acknowledged;
    bit write;
    bit clock_reset;
    bit config_reset;
    realtime fall_time;
    realtime answer_time;
    real length;
    string name;

    clock_reset = (kind != 1);
    config_reset = (kind != 0);
    write = (step % 3 == 2);
    name = $sformatf("%s at step %0d", (kind == 0) ? "rst_n" : ((kind == 1) ? "cfg_rst_n" : "both resets"), step);
    road = 32'(200 + 40 * kind + step);
    cut = 32'(1000 + 40 * kind + step);
    window = 32'(16 + step);
    length = (kind == 0) ? rst_length_ns() : ((kind == 1) ? cfg_rst_length_ns() : both_length_ns());

    write_register(ADDR_ROAD_POSITION, road);
    write_register(ADDR_RESIDUAL_CUT, cut);
    window_before = 32'(model.settings.cluster_window);
    if (clock_reset) set_run(1'b1);

    @(negedge cfg_clk);
    if (write) u_master.request(1'b1, ADDR_CLUSTER_WINDOW, window);
    else u_master.request(1'b0, ADDR_ROAD_POSITION, 32'h0);
    fall_time = 0;
    answer_time = 0;
    acknowledged = 1'b0;
    fork
      begin
        u_master.answer(answer_data, error, acknowledged);
        answer_time = $realtime;
      end
      begin
        #(cfg_period_ns / 2.0 + real'(step) * clk_period_ns + 0.37);
        fall_time = $realtime;
        if (clock_reset) rst_n = 1'b0;
        if (config_reset) cfg_rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        if (clock_reset) offer_stray_hits();
      end
    join
    if (answer_time > fall_time + length) bench_error($sformatf("%s: the cut access was still open when the reset ended", name));

    // Cut access
    if (config_reset) begin
      if (acknowledged && answer_time > fall_time) bench_error($sformatf("%s: acknowledge while cfg_rst_n was low", name));
    end else if (!acknowledged) begin
      bench_error($sformatf("%s: access not answered across rst_n", name));
    end else if (!error && answer_time > fall_time + 4.0 * cfg_period_ns) begin
      bench_error($sformatf("%s: access answered without reg_err %0.1f ns after rst_n fell", name, answer_time - fall_time));
    end
    if (acknowledged && !error && !write && answer_data !== road)
      bench_error($sformatf("%s: cut read of ROAD_POSITION gave %08h, expected %08h", name, answer_data, road));

    // First access after the reset
    access_after_reset(clock_reset, ADDR_RESIDUAL_CUT, clock_reset ? 32'd32 : cut, name);
    if (clock_reset) begin
      withdraw_stray_hits();
      check_register(ADDR_ROAD_POSITION, 32'd64, {name, ": ROAD_POSITION after rst_n"});
      check_register(ADDR_CLUSTER_WINDOW, 32'd5, {name, ": CLUSTER_WINDOW after rst_n"});
      check_register(ADDR_CONTROL, 32'h0, {name, ": CONTROL after rst_n"});
    end else begin
      check_register(ADDR_ROAD_POSITION, road, {name, ": ROAD_POSITION after cfg_rst_n alone"});
      read_register(ADDR_CLUSTER_WINDOW, data);
      if (data !== window_before && !(write && data === window))
        bench_error($sformatf("%s: CLUSTER_WINDOW reads %08h after a cut write of %08h", name, data, window));
      write_register(ADDR_CLUSTER_WINDOW, window_before);
    end
  endtask

  // ===============================================================
  // Run: resets at their minimum lengths from a random start
  // ===============================================================
  task automatic run_reset_start();
    int order;
    sink_mode = READY_HOLD_LOW;
    order = int'(seed % 3);
    reset_from_start(order);

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) reset_in_transfer(kind, step);
    end

    // Traffic through every store that started at random
    sink_mode = READY_RANDOM;
    load_table(DEFAULT_RADIUS);
    push_scene(empty_scene(window_counter));
    window_counter++;
    set_run(1'b1);
    feed(12, 2, 3);
    wait_quiet();
    check_counters();
    $display("reset_start: order %0d, %0d resets across transfers, %0d track words after them", order, 3 * SWEEP_STEPS,
             board.received_count);
  endtask

  // ===============================================================
  // Candidate accounting
  // ===============================================================
  // Every candidate that the model formed has left as a track word, and
  // every seed, window and hit that did not is in a counter of its cause.
  task automatic check_accounting();
    logic [31:0] design_seed;
    logic [31:0] design_window;
    logic [31:0] design_tracks;
    logic [31:0] value;
    int design_order;
    int design_cap;
    int model_order;
    int model_cap;

    read_register(ADDR_SEED_DROPS, design_seed);
    read_register(ADDR_WINDOW_DROPS, design_window);
    read_register(ADDR_TRACKS, design_tracks);
    design_order = 0;
    design_cap = 0;
    model_order = 0;
    model_cap = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      read_register(ADDR_ORDER_DROPS + 16'(layer), value);
      design_order += int'(value);
      read_register(ADDR_CAP_DROPS + 16'(layer), value);
      design_cap += int'(value);
      model_order += model.order_drops[layer];
      model_cap += model.cap_drops[layer];
    end

    if (board.lost_to_reset != 0) bench_error($sformatf("%0d track words lost in a run without resets", board.lost_to_reset));
    if (board.outstanding() != 0) bench_error($sformatf("%0d candidates still outstanding", board.outstanding()));
    if (board.expected_count != model.candidates_built)
      bench_error($sformatf("scoreboard holds %0d candidates, the model formed %0d", board.expected_count, model.candidates_built));
    if (board.received_count != model.candidates_built)
      bench_error($sformatf("%0d track words out for %0d candidates formed", board.received_count, model.candidates_built));
    if (int'(design_tracks) != board.received_count % 65536)
      bench_error($sformatf("TRACKS reads %0d for %0d track words", design_tracks, board.received_count));
    if (int'(design_seed) != model.seed_drops)
      bench_error($sformatf("SEED_DROPS reads %0d, the model dropped %0d seeds", design_seed, model.seed_drops));
    if (int'(design_window) != model.window_drops)
      bench_error($sformatf("WINDOW_DROPS reads %0d, the model dropped %0d windows", design_window, model.window_drops));
    if (design_order != model_order)
      bench_error($sformatf("ORDER_DROPS add to %0d, the model dropped %0d hits", design_order, model_order));
    if (design_cap != model_cap)
      bench_error($sformatf("CAP_DROPS add to %0d, the model dropped %0d clusters", design_cap, model_cap));

    $display("ACCOUNT seed %0d candidates %0d words %0d seed_drops %0d window_drops %0d order_drops %0d cap_drops %0d result %s",
             seed, model.candidates_built, board.received_count, design_seed, design_window, design_order, design_cap,
             (error_count == 0) ? "PASS" : "FAIL");
  endtask
