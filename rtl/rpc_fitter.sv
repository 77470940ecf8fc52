// ---------------------------------------------------------------
// rpc_fitter.sv : top level of the cluster timing fitter
// ---------------------------------------------------------------
module rpc_fitter
  import fitter_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] hit0_data,
  input  logic        hit0_end,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit1_end,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit2_end,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [31:0] hit3_data,
  input  logic        hit3_end,
  input  logic        hit3_valid,
  output logic        hit3_ready,
  input  logic [31:0] hit4_data,
  input  logic        hit4_end,
  input  logic        hit4_valid,
  output logic        hit4_ready,
  input  logic [31:0] hit5_data,
  input  logic        hit5_end,
  input  logic        hit5_valid,
  output logic        hit5_ready,

  output logic [63:0] trk_data,
  output logic        trk_valid,
  input  logic        trk_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic rst_port_n;
  logic rst_core_n;
  logic rst_core_sync_n;
  logic cfg_rst_sync_n;

  reset_synchronizer u_port_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_port_n)
  );

  // The core reset asserts at a clock edge, two edges after the port
  // reset, so that no SRAM pin changes between edges.
  synchronizer u_core_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_port_n),
    .q     (rst_core_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : rst_core_sync_n;

  reset_synchronizer u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // ---------------------------------------------------------------
  // Stall copies
  // ---------------------------------------------------------------

  logic [TILES-1:0] stall_tile;
  logic             stall_merger;
  logic             stall_strip;
  logic             stall_front;

  stall_control u_stall (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .stall_tile   (stall_tile),
    .stall_merger (stall_merger),
    .stall_strip  (stall_strip),
    .stall_front  (stall_front)
  );

  // ---------------------------------------------------------------
  // Register port and register file
  // ---------------------------------------------------------------

  logic                               request_level;
  logic                               request_write;
  logic [15:0]                        request_addr;
  logic [31:0]                        request_wdata;
  logic                               answer_level;
  logic [31:0]                        answer_rdata;
  logic                               answer_err;
  logic                               core_alive;

  logic                               front_drained;
  logic                               back_empty;
  logic                               dispatch_empty;
  logic                               output_empty;
  logic [LAYERS-1:0]                  order_drop;
  logic [LAYERS-1:0]                  cap_drop;
  logic                               seed_drop;
  logic                               window_drop;
  logic                               track_sent;

  logic                               access_start;
  logic                               access_write;
  logic [5:0]                         access_row;
  logic [2:0]                         access_word;
  logic [31:0]                        access_wdata;
  logic                               access_done;
  logic [31:0]                        access_rdata;
  logic                               table_written;

  logic                               run;
  logic [7:0]                         cluster_window;
  logic [1:0]                         road_strips;
  logic [POS_BITS-1:0]                road_position;
  logic [CUT_BITS-1:0]                residual_cut;
  logic [LAYERS-1:0][7:0]             velocity;
  logic [LAYERS-1:0][TDC_BITS-1:0]    offset;
  logic [LAYERS-1:0][RADIUS_BITS-1:0] radius;

  register_port u_register_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer_level  (answer_level),
    .answer_rdata  (answer_rdata),
    .answer_err    (answer_err),
    .core_alive    (core_alive)
  );

  assign back_empty = dispatch_empty & output_empty;

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rst_port_n     (rst_port_n),
    .request_level  (request_level),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_level   (answer_level),
    .answer_rdata   (answer_rdata),
    .answer_err     (answer_err),
    .core_alive     (core_alive),
    .front_drained  (front_drained),
    .back_empty     (back_empty),
    .order_drop     (order_drop),
    .cap_drop       (cap_drop),
    .seed_drop      (seed_drop),
    .window_drop    (window_drop),
    .track_sent     (track_sent),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_row     (access_row),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .table_written  (table_written),
    .run            (run),
    .cluster_window (cluster_window),
    .road_strips    (road_strips),
    .road_position  (road_position),
    .residual_cut   (residual_cut),
    .velocity       (velocity),
    .offset         (offset),
    .radius         (radius)
  );

  // ---------------------------------------------------------------
  // Layers: hit input, conditioner, clusterer
  // ---------------------------------------------------------------

  logic [LAYERS-1:0][31:0]                hit_data;
  logic [LAYERS-1:0]                      hit_end;
  logic [LAYERS-1:0]                      hit_valid;
  logic [LAYERS-1:0]                      hit_ready;

  assign hit_data   = {hit5_data, hit4_data, hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit_end    = {hit5_end, hit4_end, hit3_end, hit2_end, hit1_end, hit0_end};
  assign hit_valid  = {hit5_valid, hit4_valid, hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];
  assign hit4_ready = hit_ready[4];
  assign hit5_ready = hit_ready[5];

  logic [WINDOW_BITS-1:0]                 stop_target;
  logic                                   stop_target_valid;
  logic [LAYERS-1:0]                      layer_synced;
  logic [LAYERS-1:0]                      layer_open;
  logic [LAYERS-1:0][WINDOW_BITS-1:0]     layer_last_window;
  logic [LAYERS-1:0]                      layer_stopped;
  logic [LAYERS-1:0]                      input_idle;
  logic [LAYERS-1:0]                      conditioner_idle;
  logic [LAYERS-1:0]                      clusterer_idle;

  logic [LAYERS-1:0]                      head_valid;
  logic [LAYERS-1:0][WINDOW_BITS-1:0]     head_window;
  logic [LAYERS-1:0][2:0]                 head_slot;
  logic [LAYERS-1:0][5:0]                 head_count;
  logic [LAYERS-1:0][63:0]                head_strips;
  logic [LAYERS-1:0][STRIP_BITS-1:0]      head_low_strip;
  logic [LAYERS-1:0]                      take;
  logic [LAYERS-1:0][7:0]                 free_mask;
  logic [LAYERS-1:0][2:0]                 lookup_slot;
  logic [LAYERS-1:0][63:0]                lookup_strips;
  logic [LAYERS-1:0]                      cluster_rd_enable;
  logic [LAYERS-1:0][7:0]                 cluster_rd_addr;
  logic [LAYERS-1:0][RECORD_BITS-1:0]     cluster_rd_data;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic                   input_valid;
    logic                   input_ready;
    logic [31:0]            input_data;
    logic                   input_end;
    logic                   conditioned_valid;
    logic                   conditioned_ready;
    logic [POS_BITS-1:0]    conditioned_position;
    logic [TIME_BITS-1:0]   conditioned_time;
    logic [STRIP_BITS-1:0]  conditioned_strip;
    logic                   conditioned_end;
    logic [WINDOW_BITS-1:0] conditioned_window;

    hit_input u_hit_input (
      .clk               (clk),
      .rst_port_n        (rst_port_n),
      .rst_core_n        (rst_core_n),
      .stall             (stall_front),
      .run               (run),
      .stop_target       (stop_target),
      .stop_target_valid (stop_target_valid),
      .hit_data          (hit_data[layer]),
      .hit_end           (hit_end[layer]),
      .hit_valid         (hit_valid[layer]),
      .hit_ready         (hit_ready[layer]),
      .out_valid         (input_valid),
      .out_data          (input_data),
      .out_end           (input_end),
      .out_ready         (input_ready),
      .synced            (layer_synced[layer]),
      .window_open       (layer_open[layer]),
      .last_window       (layer_last_window[layer]),
      .stopped           (layer_stopped[layer]),
      .idle              (input_idle[layer])
    );

    conditioner u_conditioner (
      .clk          (clk),
      .rst_core_n   (rst_core_n),
      .stall        (stall_front),
      .scan_en      (scan_en),
      .velocity     (velocity[layer]),
      .offset       (offset[layer]),
      .in_valid     (input_valid),
      .in_ready     (input_ready),
      .in_data      (input_data),
      .in_end       (input_end),
      .out_valid    (conditioned_valid),
      .out_ready    (conditioned_ready),
      .out_position (conditioned_position),
      .out_time     (conditioned_time),
      .out_strip    (conditioned_strip),
      .out_end      (conditioned_end),
      .out_window   (conditioned_window),
      .idle         (conditioner_idle[layer])
    );

    clusterer u_clusterer (
      .clk            (clk),
      .rst_core_n     (rst_core_n),
      .stall          (stall_front),
      .scan_en        (scan_en),
      .cluster_window (cluster_window),
      .in_valid       (conditioned_valid),
      .in_ready       (conditioned_ready),
      .in_position    (conditioned_position),
      .in_time        (conditioned_time),
      .in_strip       (conditioned_strip),
      .in_end         (conditioned_end),
      .in_window      (conditioned_window),
      .head_valid     (head_valid[layer]),
      .head_window    (head_window[layer]),
      .head_slot      (head_slot[layer]),
      .head_count     (head_count[layer]),
      .head_strips    (head_strips[layer]),
      .head_low_strip (head_low_strip[layer]),
      .take           (take[layer]),
      .free_mask      (free_mask[layer]),
      .lookup_slot    (lookup_slot[layer]),
      .lookup_strips  (lookup_strips[layer]),
      .rd_enable      (cluster_rd_enable[layer]),
      .rd_addr        (cluster_rd_addr[layer]),
      .rd_data        (cluster_rd_data[layer]),
      .order_drop     (order_drop[layer]),
      .cap_drop       (cap_drop[layer]),
      .idle           (clusterer_idle[layer])
    );
  end

  // ---------------------------------------------------------------
  // Candidate builder
  // ---------------------------------------------------------------

  logic                 cand_valid;
  logic                 cand_ready;
  logic [HITS_BITS-1:0] cand_hits;
  logic [LAYERS-1:0]    cand_mask;
  logic [TAG_BITS-1:0]  cand_tag;

  candidate_builder u_candidate_builder (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .stall             (stall_front),
    .scan_en           (scan_en),
    .road_strips       (road_strips),
    .road_position     (road_position),
    .layer_synced      (layer_synced),
    .layer_open        (layer_open),
    .layer_last_window (layer_last_window),
    .layer_stopped     (layer_stopped),
    .input_idle        (input_idle),
    .conditioner_idle  (conditioner_idle),
    .clusterer_idle    (clusterer_idle),
    .stop_target       (stop_target),
    .stop_target_valid (stop_target_valid),
    .head_valid        (head_valid),
    .head_window       (head_window),
    .head_slot         (head_slot),
    .head_count        (head_count),
    .head_strips       (head_strips),
    .head_low_strip    (head_low_strip),
    .take              (take),
    .free_mask         (free_mask),
    .lookup_slot       (lookup_slot),
    .lookup_strips     (lookup_strips),
    .rd_enable         (cluster_rd_enable),
    .rd_addr           (cluster_rd_addr),
    .rd_data           (cluster_rd_data),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_hits         (cand_hits),
    .cand_mask         (cand_mask),
    .cand_tag          (cand_tag),
    .seed_drop         (seed_drop),
    .window_drop       (window_drop),
    .front_drained     (front_drained)
  );

  // ---------------------------------------------------------------
  // Dispatcher, coefficient table and bus
  // ---------------------------------------------------------------

  logic [TILES-1:0]                    refit_valid;
  logic [TILES-1:0][CONTEXT_BITS-1:0]  refit_context;
  logic [TILES-1:0][LAYERS-1:0]        refit_mask;
  logic [TILES-1:0]                    credit_return;
  logic                                read_valid;
  logic [LAYERS-1:0]                   read_mask;
  logic [TILES-1:0]                    slot_cand_valid;
  logic [HITS_BITS-1:0]                slot_cand_hits;
  logic [LAYERS-1:0]                   slot_cand_mask;
  logic [TAG_BITS-1:0]                 slot_cand_tag;
  logic                                slot_cand_reuse;
  logic [TILES-1:0]                    slot_word_valid;
  logic                                slot_word_refit;
  logic [CONTEXT_BITS-1:0]             slot_word_context;
  logic [ROW_BITS-1:0]                 sram_rdata;
  logic [ROW_BITS-1:0]                 row_capture;

  dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .stall             (stall_strip),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_hits         (cand_hits),
    .cand_mask         (cand_mask),
    .cand_tag          (cand_tag),
    .refit_valid       (refit_valid),
    .refit_context     (refit_context),
    .refit_mask        (refit_mask),
    .credit_return     (credit_return),
    .table_written     (table_written),
    .read_valid        (read_valid),
    .read_mask         (read_mask),
    .slot_cand_valid   (slot_cand_valid),
    .slot_cand_hits    (slot_cand_hits),
    .slot_cand_mask    (slot_cand_mask),
    .slot_cand_tag     (slot_cand_tag),
    .slot_cand_reuse   (slot_cand_reuse),
    .slot_word_valid   (slot_word_valid),
    .slot_word_refit   (slot_word_refit),
    .slot_word_context (slot_word_context),
    .back_empty        (dispatch_empty)
  );

  coefficient_table u_coefficient_table (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .stall        (stall_strip),
    .read_valid   (read_valid),
    .read_mask    (read_mask),
    .access_start (access_start),
    .access_write (access_write),
    .access_row   (access_row),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .row_capture  (row_capture),
    .sram_rdata   (sram_rdata)
  );

  logic [TILES-1:0]                    fit_cand_valid;
  logic [TILES-1:0][HITS_BITS-1:0]     fit_cand_hits;
  logic [TILES-1:0][LAYERS-1:0]        fit_cand_mask;
  logic [TILES-1:0][TAG_BITS-1:0]      fit_cand_tag;
  logic [TILES-1:0]                    fit_cand_reuse;
  logic [TILES-1:0]                    fit_word_valid;
  logic [TILES-1:0]                    fit_word_refit;
  logic [TILES-1:0][CONTEXT_BITS-1:0]  fit_word_context;
  logic [TILES-1:0][WORD_BITS-1:0]     fit_word;
  logic [TILES-1:0][CUT_BITS-1:0]      setting_cut;
  logic [TILES-1:0][RADII_BITS-1:0]    setting_radius;
  logic [TILES-1:0]                    tile_rst_n;

  coefficient_bus u_coefficient_bus (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .stall_strip       (stall_strip),
    .slot_cand_valid   (slot_cand_valid),
    .slot_cand_hits    (slot_cand_hits),
    .slot_cand_mask    (slot_cand_mask),
    .slot_cand_tag     (slot_cand_tag),
    .slot_cand_reuse   (slot_cand_reuse),
    .slot_word_valid   (slot_word_valid),
    .slot_word_refit   (slot_word_refit),
    .slot_word_context (slot_word_context),
    .residual_cut      (residual_cut),
    .radius            (radius),
    .sram_rdata        (sram_rdata),
    .row_capture       (row_capture),
    .fit_cand_valid    (fit_cand_valid),
    .fit_cand_hits     (fit_cand_hits),
    .fit_cand_mask     (fit_cand_mask),
    .fit_cand_tag      (fit_cand_tag),
    .fit_cand_reuse    (fit_cand_reuse),
    .fit_word_valid    (fit_word_valid),
    .fit_word_refit    (fit_word_refit),
    .fit_word_context  (fit_word_context),
    .fit_word          (fit_word),
    .setting_cut       (setting_cut),
    .setting_radius    (setting_radius),
    .tile_rst_n        (tile_rst_n)
  );

  // ---------------------------------------------------------------
  // Fit tiles
  // ---------------------------------------------------------------

  logic [TILES-1:0]                    res_valid;
  logic [TILES-1:0][TAG_BITS-1:0]      res_tag;
  logic [TILES-1:0][LAYERS-1:0]        res_mask;
  logic [TILES-1:0]                    res_refit;
  logic [TILES-1:0][OUT_BITS-1:0]      res_intercept;
  logic [TILES-1:0][OUT_BITS-1:0]      res_slope;
  logic [TILES-1:0][OUT_BITS-1:0]      res_time;

  fit_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .stall            (stall_tile[0]),
    .fit_cand_valid   (fit_cand_valid[0]),
    .fit_cand_hits    (fit_cand_hits[0]),
    .fit_cand_mask    (fit_cand_mask[0]),
    .fit_cand_tag     (fit_cand_tag[0]),
    .fit_cand_reuse   (fit_cand_reuse[0]),
    .fit_word_valid   (fit_word_valid[0]),
    .fit_word_refit   (fit_word_refit[0]),
    .fit_word_context (fit_word_context[0]),
    .fit_word         (fit_word[0]),
    .setting_cut      (setting_cut[0]),
    .setting_radius   (setting_radius[0]),
    .refit_valid      (refit_valid[0]),
    .refit_context    (refit_context[0]),
    .refit_mask       (refit_mask[0]),
    .res_valid        (res_valid[0]),
    .res_tag          (res_tag[0]),
    .res_mask         (res_mask[0]),
    .res_refit        (res_refit[0]),
    .res_intercept    (res_intercept[0]),
    .res_slope        (res_slope[0]),
    .res_time         (res_time[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  fit_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .stall            (stall_tile[1]),
    .fit_cand_valid   (fit_cand_valid[1]),
    .fit_cand_hits    (fit_cand_hits[1]),
    .fit_cand_mask    (fit_cand_mask[1]),
    .fit_cand_tag     (fit_cand_tag[1]),
    .fit_cand_reuse   (fit_cand_reuse[1]),
    .fit_word_valid   (fit_word_valid[1]),
    .fit_word_refit   (fit_word_refit[1]),
    .fit_word_context (fit_word_context[1]),
    .fit_word         (fit_word[1]),
    .setting_cut      (setting_cut[1]),
    .setting_radius   (setting_radius[1]),
    .refit_valid      (refit_valid[1]),
    .refit_context    (refit_context[1]),
    .refit_mask       (refit_mask[1]),
    .res_valid        (res_valid[1]),
    .res_tag          (res_tag[1]),
    .res_mask         (res_mask[1]),
    .res_refit        (res_refit[1]),
    .res_intercept    (res_intercept[1]),
    .res_slope        (res_slope[1]),
    .res_time         (res_time[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  fit_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .stall            (stall_tile[2]),
    .fit_cand_valid   (fit_cand_valid[2]),
    .fit_cand_hits    (fit_cand_hits[2]),
    .fit_cand_mask    (fit_cand_mask[2]),
    .fit_cand_tag     (fit_cand_tag[2]),
    .fit_cand_reuse   (fit_cand_reuse[2]),
    .fit_word_valid   (fit_word_valid[2]),
    .fit_word_refit   (fit_word_refit[2]),
    .fit_word_context (fit_word_context[2]),
    .fit_word         (fit_word[2]),
    .setting_cut      (setting_cut[2]),
    .setting_radius   (setting_radius[2]),
    .refit_valid      (refit_valid[2]),
    .refit_context    (refit_context[2]),
    .refit_mask       (refit_mask[2]),
    .res_valid        (res_valid[2]),
    .res_tag          (res_tag[2]),
    .res_mask         (res_mask[2]),
    .res_refit        (res_refit[2]),
    .res_intercept    (res_intercept[2]),
    .res_slope        (res_slope[2]),
    .res_time         (res_time[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  fit_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .stall            (stall_tile[3]),
    .fit_cand_valid   (fit_cand_valid[3]),
    .fit_cand_hits    (fit_cand_hits[3]),
    .fit_cand_mask    (fit_cand_mask[3]),
    .fit_cand_tag     (fit_cand_tag[3]),
    .fit_cand_reuse   (fit_cand_reuse[3]),
    .fit_word_valid   (fit_word_valid[3]),
    .fit_word_refit   (fit_word_refit[3]),
    .fit_word_context (fit_word_context[3]),
    .fit_word         (fit_word[3]),
    .setting_cut      (setting_cut[3]),
    .setting_radius   (setting_radius[3]),
    .refit_valid      (refit_valid[3]),
    .refit_context    (refit_context[3]),
    .refit_mask       (refit_mask[3]),
    .res_valid        (res_valid[3]),
    .res_tag          (res_tag[3]),
    .res_mask         (res_mask[3]),
    .res_refit        (res_refit[3]),
    .res_intercept    (res_intercept[3]),
    .res_slope        (res_slope[3]),
    .res_time         (res_time[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  // The top's own chains are stitched in layout
  assign scan_out[7:0] = '0;

  // ---------------------------------------------------------------
  // Output merger
  // ---------------------------------------------------------------

  output_merger u_output_merger (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_port_n    (rst_port_n),
    .scan_en       (scan_en),
    .stall         (stall_merger),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_mask      (res_mask),
    .res_refit     (res_refit),
    .res_intercept (res_intercept),
    .res_slope     (res_slope),
    .res_time      (res_time),
    .trk_data      (trk_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .credit_return (credit_return),
    .track_sent    (track_sent),
    .output_empty  (output_empty)
  );

endmodule
