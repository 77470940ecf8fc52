// ---------------------------------------------------------------
// tb_fit_tile.sv : self-checking testbench at the tile's ports
// ---------------------------------------------------------------
module tb_fit_tile;

  import fitter_pkg::*;
  import fitter_model_pkg::*;
  import bench_pkg::*;

  // ===============================================================
  // Run selection
  // ===============================================================
  string       test_name = "tile";
  int unsigned seed = 1;
  real         clk_period_ns = 7.30;
  real         watchdog_us = 600.0;

  // ===============================================================
  // Clock, reset and ports
  // ===============================================================
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    stall = 1'b0;

  logic                    fit_cand_valid = 1'b0;
  logic [HITS_BITS-1:0]    fit_cand_hits = '0;
  logic [LAYERS-1:0]       fit_cand_mask = '0;
  logic [TAG_BITS-1:0]     fit_cand_tag = '0;
  logic                    fit_cand_reuse = 1'b0;
  logic                    fit_word_valid = 1'b0;
  logic                    fit_word_refit = 1'b0;
  logic [CONTEXT_BITS-1:0] fit_word_context = '0;
  logic [WORD_BITS-1:0]    fit_word = '0;
  logic [CUT_BITS-1:0]     setting_cut = '0;
  logic [RADII_BITS-1:0]   setting_radius = '0;

  logic                    refit_valid;
  logic [CONTEXT_BITS-1:0] refit_context;
  logic [LAYERS-1:0]       refit_mask;
  logic                    res_valid;
  logic [TAG_BITS-1:0]     res_tag;
  logic [LAYERS-1:0]       res_mask;
  logic                    res_refit;
  logic [OUT_BITS-1:0]     res_intercept;
  logic [OUT_BITS-1:0]     res_slope;
  logic [OUT_BITS-1:0]     res_time;

  logic [3:0]              scan_out;

  fit_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (stall),
    .fit_cand_valid   (fit_cand_valid),
    .fit_cand_hits    (fit_cand_hits),
    .fit_cand_mask    (fit_cand_mask),
    .fit_cand_tag     (fit_cand_tag),
    .fit_cand_reuse   (fit_cand_reuse),
    .fit_word_valid   (fit_word_valid),
    .fit_word_refit   (fit_word_refit),
    .fit_word_context (fit_word_context),
    .fit_word         (fit_word),
    .setting_cut      (setting_cut),
    .setting_radius   (setting_radius),
    .refit_valid      (refit_valid),
    .refit_context    (refit_context),
    .refit_mask       (refit_mask),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_mask         (res_mask),
    .res_refit        (res_refit),
    .res_intercept    (res_intercept),
    .res_slope        (res_slope),
    .res_time         (res_time),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ===============================================================
  // Bench state
  // ===============================================================
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    fit_result           result;
  } pending_t;

  typedef struct {
    logic [CONTEXT_BITS-1:0] context_number;
    logic [LAYERS-1:0]       mask;
    int                      delay;
  } reply_t;

  random_source     test_random;
  logic [ROW_BITS-1:0] rows [TABLE_ROWS];
  int               radius [LAYERS];
  int               cut;

  pending_t         pending [$];
  reply_t           replies [$];
  int               refit_open [TABLE_ROWS];
  bit               started = 1'b0;
  bit               sending = 1'b0;
  bit               stall_random = 1'b0;
  bit               held_valid = 1'b0;
  logic [LAYERS-1:0] held_mask;
  int               sent_count = 0;
  int               result_count = 0;
  int               refit_count = 0;
  int               lost_to_reset = 0;
  int               reuse_count = 0;
  longint           cycle = 0;
  longint           last_result_cycle = 0;

  // Fields that the output registers hold between pulses
  logic [CONTEXT_BITS-1:0] last_refit_context = '0;
  logic [LAYERS-1:0]       last_refit_mask = '0;
  logic [TAG_BITS-1:0]     last_tag = '0;
  logic [LAYERS-1:0]       last_mask = '0;
  logic                    last_refit = 1'b0;
  logic [OUT_BITS-1:0]     last_intercept = '0;
  logic [OUT_BITS-1:0]     last_slope = '0;
  logic [OUT_BITS-1:0]     last_time = '0;

  // ===============================================================
  // Clock and watchdog
  // ===============================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    test_random = new(64'(seed) + 64'd3000);
  end

  initial begin
    #(0.001);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.002);
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: run %s did not finish within %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ===============================================================
  // Candidates
  // ===============================================================
  function automatic logic [LAYERS-1:0] random_mask();
    logic [LAYERS-1:0] mask;
    do mask = LAYERS'(test_random.next()); while (mask_count(mask) < 3);
    return mask;
  endfunction

  // A straight track, sometimes with an outlier, or hits spread at random
  function automatic fit_candidate random_candidate(logic [LAYERS-1:0] mask, logic [TAG_BITS-1:0] tag);
    fit_candidate candidate;
    int base;
    int slope;
    int start_time;
    int outlier_layer;
    bit straight;
    candidate = new();
    candidate.window = int'(tag[TAG_BITS-1:INDEX_BITS]);
    candidate.index = int'(tag[INDEX_BITS-1:0]);
    candidate.mask = mask;
    straight = test_random.chance(2, 3);
    base = test_random.range(-1500, 1500);
    slope = test_random.range(-200, 200);
    start_time = test_random.range(-900, 900);
    outlier_layer = test_random.chance(1, 2) ? test_random.range(0, LAYERS - 1) : -1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (straight) begin
        candidate.position[layer] = base + (slope * radius[layer]) / 256 + test_random.range(-4, 4);
        if (layer == outlier_layer) candidate.position[layer] += test_random.range(30, 300) * (test_random.chance(1, 2) ? 1 : -1);
        candidate.hit_time[layer] = start_time + test_random.range(-5, 5);
      end else begin
        candidate.position[layer] = test_random.range(-2048, 2047);
        candidate.hit_time[layer] = test_random.range(-1024, 1023);
      end
      if (candidate.position[layer] > 2047) candidate.position[layer] = 2047;
      if (candidate.position[layer] < -2048) candidate.position[layer] = -2048;
    end
    return candidate;
  endfunction

  // Layers outside the mask carry noise, which the tile must ignore
  function automatic logic [HITS_BITS-1:0] pack_hits(fit_candidate candidate);
    logic [HITS_BITS-1:0] hits;
    hits = HITS_BITS'(test_random.next()) ^ (HITS_BITS'(test_random.next()) << 64) ^ (HITS_BITS'(test_random.next()) << 128);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!candidate.mask[layer]) continue;
      hits[layer * HIT_BITS +: TIME_BITS] = TIME_BITS'(candidate.hit_time[layer]);
      hits[layer * HIT_BITS + TIME_BITS +: POS_BITS] = POS_BITS'(candidate.position[layer]);
    end
    return hits;
  endfunction

  function automatic bit tag_outstanding(logic [TAG_BITS-1:0] tag);
    foreach (pending[entry]) if (pending[entry].tag == tag) return 1;
    return 0;
  endfunction

  // ===============================================================
  // Settings
  // ===============================================================
  function automatic void apply_settings(int new_radius [LAYERS], int new_cut);
    for (int layer = 0; layer < LAYERS; layer++) radius[layer] = new_radius[layer];
    for (int mask = 0; mask < TABLE_ROWS; mask++) rows[mask] = coefficient_row(mask, radius);
    cut = new_cut;
    held_valid = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) setting_radius[layer * RADIUS_BITS +: RADIUS_BITS] = RADIUS_BITS'(radius[layer]);
    setting_cut = CUT_BITS'(cut);
  endfunction

  // ===============================================================
  // Port monitor and drivers
  // ===============================================================
  function automatic void check_result();
    int match;
    fit_result expected;
    match = -1;
    foreach (pending[entry]) begin
      if (pending[entry].tag == res_tag) begin
        match = entry;
        break;
      end
    end
    if (match < 0) begin
      bench_error($sformatf("result with tag %04h and no candidate outstanding", res_tag));
      return;
    end
    expected = pending[match].result;
    if (res_mask !== expected.mask || res_refit !== expected.refit || res_intercept !== OUT_BITS'(expected.intercept)
        || res_slope !== OUT_BITS'(expected.slope) || res_time !== OUT_BITS'(expected.time_value))
      bench_error($sformatf("tag %04h: mask %02h refit %0d intercept %0d slope %0d time %0d, expected mask %02h refit %0d intercept %0d slope %0d time %0d",
                            res_tag, res_mask, res_refit, $signed(res_intercept), $signed(res_slope), $signed(res_time),
                            expected.mask, expected.refit, expected.intercept, expected.slope, expected.time_value));
    if (expected.refit) begin
      if (refit_open[expected.mask] == 0) bench_error($sformatf("tag %04h refitted without a refit request", res_tag));
      else refit_open[expected.mask]--;
    end
    pending.delete(match);
    result_count++;
    last_result_cycle = cycle;
  endfunction

  // A request names no candidate, so requests are counted by mask against
  // the outstanding candidates that the model refits with that mask
  function automatic void check_refit();
    reply_t reply;
    int refits;
    refits = 0;
    foreach (pending[entry]) if (pending[entry].result.refit && pending[entry].result.mask == refit_mask) refits++;
    if (refit_open[refit_mask] >= refits)
      bench_error($sformatf("refit request of context %0d with mask %02h matches no candidate", refit_context, refit_mask));
    else refit_open[refit_mask]++;
    reply.context_number = refit_context;
    reply.mask = refit_mask;
    reply.delay = test_random.range(0, 6);
    replies.push_back(reply);
    refit_count++;
  endfunction

  function automatic void check_held();
    if (!refit_valid && (refit_context !== last_refit_context || refit_mask !== last_refit_mask))
      bench_error($sformatf("refit_context %0d and refit_mask %02h changed between requests from %0d and %02h",
                            refit_context, refit_mask, last_refit_context, last_refit_mask));
    if (!res_valid && (res_tag !== last_tag || res_mask !== last_mask || res_refit !== last_refit
        || res_intercept !== last_intercept || res_slope !== last_slope || res_time !== last_time))
      bench_error($sformatf("result fields changed between results: tag %04h mask %02h refit %0d, last tag %04h mask %02h refit %0d",
                            res_tag, res_mask, res_refit, last_tag, last_mask, last_refit));
  endfunction

  function automatic void keep_fields();
    if (refit_valid) begin
      last_refit_context = refit_context;
      last_refit_mask = refit_mask;
    end
    if (res_valid) begin
      last_tag = res_tag;
      last_mask = res_mask;
      last_refit = res_refit;
      last_intercept = res_intercept;
      last_slope = res_slope;
      last_time = res_time;
    end
  endfunction

  function automatic void drive_idle();
    fit_cand_valid <= 1'b0;
    fit_cand_reuse <= 1'b0;
    fit_word_valid <= 1'b0;
    fit_word_refit <= 1'b0;
  endfunction

  // Next inputs: a refit word first, then a candidate if a context is free
  function automatic void drive_next();
    pending_t entry;
    fit_candidate candidate;
    logic [LAYERS-1:0] mask;
    logic [TAG_BITS-1:0] tag;
    bit word_busy;
    bit reuse;

    drive_idle();
    fit_cand_hits <= HITS_BITS'(test_random.next());
    fit_word <= WORD_BITS'(test_random.next());
    word_busy = 1'b0;
    foreach (replies[entry_index]) if (replies[entry_index].delay > 0) replies[entry_index].delay--;
    if (replies.size() > 0 && replies[0].delay == 0) begin
      fit_word_valid <= 1'b1;
      fit_word_refit <= 1'b1;
      fit_word_context <= replies[0].context_number;
      fit_word <= rows[replies[0].mask][WORD_BITS-1:0];
      replies.delete(0);
      word_busy = 1'b1;
    end

    if (!sending || pending.size() >= CONTEXTS || test_random.chance(1, 4)) return;
    reuse = held_valid && test_random.chance(1, 3);
    if (word_busy && !reuse) return;
    mask = reuse ? held_mask : random_mask();
    do tag = TAG_BITS'(test_random.next()); while (tag_outstanding(tag));
    candidate = random_candidate(mask, tag);
    entry.tag = tag;
    entry.result = fit_candidate_rows(candidate, rows, radius, cut);
    pending.push_back(entry);
    fit_cand_valid <= 1'b1;
    fit_cand_hits <= pack_hits(candidate);
    fit_cand_mask <= mask;
    fit_cand_tag <= tag;
    fit_cand_reuse <= reuse;
    if (!reuse) begin
      fit_word_valid <= 1'b1;
      fit_word_refit <= 1'b0;
      fit_word <= rows[mask][WORD_BITS-1:0];
      held_valid = 1'b1;
      held_mask = mask;
    end else begin
      reuse_count++;
    end
    sent_count++;
  endfunction

  // A stalled edge takes nothing and gives nothing, so inputs and outputs
  // are only exchanged at edges that see stall at 0
  always @(posedge clk) begin
    cycle++;
    if (started && rst_n === 1'b1) begin
      check_held();
      if (!stall) begin
        if (refit_valid === 1'b1) check_refit();
        if (res_valid === 1'b1) check_result();
        keep_fields();
        drive_next();
      end
      if ($isunknown({refit_valid, res_valid})) bench_error("refit_valid or res_valid is unknown");
      stall <= stall_random ? test_random.chance(1, 3) : 1'b0;
    end
  end

  // ===============================================================
  // Resets
  // ===============================================================
  // Every output register clears as soon as rst_n falls
  task automatic check_cleared(string when);
    if (refit_valid !== 1'b0 || refit_context !== '0 || refit_mask !== '0 || res_valid !== 1'b0 || res_tag !== '0
        || res_mask !== '0 || res_refit !== 1'b0 || res_intercept !== '0 || res_slope !== '0 || res_time !== '0)
      bench_error($sformatf("outputs not 0 right after rst_n fell %s: refit %0d %0d %02h result %0d %04h %02h %0d %04h %04h %04h",
                            when, refit_valid, refit_context, refit_mask, res_valid, res_tag, res_mask, res_refit,
                            res_intercept, res_slope, res_time));
  endtask

  function automatic void forget_traffic();
    lost_to_reset += pending.size();
    pending.delete();
    replies.delete();
    foreach (refit_open[mask]) refit_open[mask] = 0;
    held_valid = 1'b0;
    last_refit_context = '0;
    last_refit_mask = '0;
    last_tag = '0;
    last_mask = '0;
    last_refit = 1'b0;
    last_intercept = '0;
    last_slope = '0;
    last_time = '0;
  endfunction

  // Reset from a random point of a cycle, for cycles or between two edges,
  // and if asked in a cycle in which a request or a result is on the port
  task automatic pulse_reset(int cycles, bit on_output);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #(0.05);
      waited++;
    end while (on_output && refit_valid !== 1'b1 && res_valid !== 1'b1 && waited < 200);
    #(clk_period_ns * (0.1 + 0.3 * real'(test_random.range(0, 1000)) / 1000.0));
    rst_n = 1'b0;
    stall = 1'b0;
    fit_cand_valid = 1'b0;
    fit_word_valid = 1'b0;
    #(0.1);
    check_cleared(cycles == 0 ? "between edges" : "");
    forget_traffic();
    if (cycles == 0) #(clk_period_ns * 0.3 - 0.1);
    else repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // ===============================================================
  // Waiting and end of run
  // ===============================================================
  task automatic wait_quiet(int stuck_cycles = 400);
    last_result_cycle = cycle;
    while (pending.size() > 0) begin
      @(posedge clk);
      if (cycle - last_result_cycle > stuck_cycles) begin
        bench_error($sformatf("no result for %0d cycles with %0d candidates outstanding, first tag %04h",
                              stuck_cycles, pending.size(), pending[0].tag));
        finish_run();
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d candidates sent, %0d results, %0d refits, %0d reuses, %0d lost to resets, %0d cycles",
             test_name, seed, sent_count, result_count, refit_count, reuse_count, lost_to_reset, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic traffic(int cycles);
    sending = 1'b1;
    repeat (cycles) @(posedge clk);
    sending = 1'b0;
  endtask

  // ===============================================================
  // Run: random traffic, stalls and resets at the tile's ports
  // ===============================================================
  task automatic run_tile();
    int other_radius [LAYERS];

    apply_settings(DEFAULT_RADIUS, 32);
    forget_traffic();
    #(clk_period_ns * 3.4);
    rst_n = 1'b0;
    #(0.1);
    check_cleared("at power-on");
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    started = 1'b1;
    repeat (3) @(posedge clk);

    // Plain traffic, then with stalls
    traffic(1500);
    wait_quiet();
    stall_random = 1'b1;
    traffic(1500);
    wait_quiet();

    // Resets in mid-traffic, of some cycles and between two edges
    for (int round = 0; round < 12; round++) begin
      fork
        traffic(test_random.range(100, 300));
      join
      pulse_reset((round % 2 == 0) ? test_random.range(2, 10) : 0, round % 3 != 2);
      repeat (2) @(posedge clk);
    end
    stall_random = 1'b0;
    traffic(300);
    wait_quiet();

    // Other radii and cut, set while the tile is empty
    for (int layer = 0; layer < LAYERS; layer++) other_radius[layer] = test_random.range(-900, 900);
    apply_settings(other_radius, test_random.range(0, 100));
    stall_random = 1'b1;
    traffic(1500);
    wait_quiet();

    if (result_count < 500) bench_error($sformatf("only %0d results", result_count));
    if (refit_count < 50) bench_error($sformatf("only %0d refit requests", refit_count));
  endtask

  // ===============================================================
  // Run dispatch
  // ===============================================================
  initial begin
    #(0.003);
    case (test_name)
      "tile":  run_tile();
      default: bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
