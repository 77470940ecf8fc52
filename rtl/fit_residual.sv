// ---------------------------------------------------------------
// fit_residual.sv : residuals, worst layer and refit decision
// ---------------------------------------------------------------
module fit_residual
  import fitter_pkg::*;
#(
  parameter int CHUNK_BITS     = $clog2((4 * LAYERS + LANES - 1) / LANES),
  parameter int PRODUCT_BITS   = POS_BITS + OUT_BITS,
  parameter int MAGNITUDE_BITS = 20
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Product register
  input  logic [CONTEXT_BITS-1:0]               product_context,
  input  logic [CHUNK_BITS-1:0]                 product_chunk,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]    product,
  input  logic [LANES-1:0][OUT_BITS:0]          difference,

  // Sum register
  input  logic                                  sum_valid,
  input  logic [CONTEXT_BITS-1:0]               sum_context,
  input  logic [CHUNK_BITS-1:0]                 sum_chunk,
  input  logic                                  sum_refit,

  // Contexts and settings
  input  logic [CONTEXTS-1:0][LAYERS-1:0]       context_mask,
  input  logic [CUT_BITS-1:0]                   cut,

  // Decision
  output logic                                  decide_valid,
  output logic                                  decide_refit,
  output logic [LAYERS-1:0]                     decide_mask
);

  localparam int FIRST_CHUNKS  = (4 * LAYERS + LANES - 1) / LANES;
  localparam int RADIUS_CHUNK  = (3 * LAYERS) / LANES;
  localparam int GROUP_RADIUS  = 3;
  localparam int RESIDUAL_BITS = PRODUCT_BITS + 1;
  localparam int SHIFT         = 8;
  localparam int LAYER_BITS    = 3;
  localparam int REFIT_HITS    = 4;

  // Where the radius products of one candidate take more than one chunk,
  // the worst residual so far is kept per context between its chunks.
  localparam bit STORED          = FIRST_CHUNKS - RADIUS_CHUNK > 1;
  localparam int FIRST_LANE_ITEM = STORED ? 1 : 0;
  localparam int ITEMS           = LANES + FIRST_LANE_ITEM;

  function automatic int group_of(input int step, input int lane);
    return (step * LANES + lane) / LAYERS;
  endfunction

  function automatic int layer_of(input int step, input int lane);
    return (step * LANES + lane) % LAYERS;
  endfunction

  logic [LAYERS-1:0]                        product_mask;
  logic [LANES-1:0]                         lane_counted;
  logic [LANES-1:0][MAGNITUDE_BITS-1:0]     magnitude_next;
  logic [LANES-1:0][MAGNITUDE_BITS-1:0]     magnitude;

  logic [LAYERS-1:0]                        sum_mask;
  logic [LANES-1:0][MAGNITUDE_BITS-1:0]     lane_item_magnitude;
  logic [LANES-1:0][LAYER_BITS-1:0]         lane_item_layer;
  logic [ITEMS-1:0][MAGNITUDE_BITS-1:0]     item_magnitude;
  logic [ITEMS-1:0][LAYER_BITS-1:0]         item_layer;
  logic [ITEMS-1:0]                         item_wins;
  logic [ITEMS-1:0]                         item_exceeds;
  logic [MAGNITUDE_BITS-1:0]                worst_magnitude;
  logic [LAYER_BITS-1:0]                    worst_layer;
  logic [LAYER_BITS-1:0]                    mask_count;
  logic                                     last_chunk;

  // ---------------------------------------------------------------
  // Residual magnitudes
  // ---------------------------------------------------------------
  assign product_mask = context_mask[product_context];

  // Radius lanes of layers in the mask
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_counted[lane] = 1'b0;
      for (int step = 0; step < FIRST_CHUNKS; step++) begin
        if (product_chunk == CHUNK_BITS'(step) && group_of(step, lane) == GROUP_RADIUS) begin
          lane_counted[lane] = product_mask[layer_of(step, lane)];
        end
      end
    end
  end

  // With shifted = slope * r + 128 + 256 * (intercept - x), the residual is
  // -(shifted >>> 8). Its magnitude is the upper part of shifted, negated
  // when shifted is negative.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [RESIDUAL_BITS-1:0] slope_product;
    logic signed [RESIDUAL_BITS-1:0] scaled_difference;
    logic signed [RESIDUAL_BITS-1:0] shifted;
    logic [MAGNITUDE_BITS-1:0]       upper;
    logic [MAGNITUDE_BITS-1:0]       lane_magnitude;

    assign slope_product     = {{(RESIDUAL_BITS - PRODUCT_BITS){product[lane][PRODUCT_BITS-1]}}, product[lane]};
    assign scaled_difference = {{(RESIDUAL_BITS - OUT_BITS - 1 - SHIFT){difference[lane][OUT_BITS]}}, difference[lane], SHIFT'(0)};
    assign shifted           = slope_product + scaled_difference + RESIDUAL_BITS'(128);
    assign upper             = shifted[SHIFT +: MAGNITUDE_BITS];
    assign lane_magnitude    = shifted[RESIDUAL_BITS-1] ? ~upper + 1'b1 : upper;

    assign magnitude_next[lane] = lane_counted[lane] ? lane_magnitude : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude_next;
    end
  end

  // ---------------------------------------------------------------
  // Worst layer
  // ---------------------------------------------------------------
  assign last_chunk = sum_chunk == CHUNK_BITS'(FIRST_CHUNKS - 1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_item_magnitude[lane] = magnitude[lane];
      lane_item_layer[lane]     = '0;
      for (int step = 0; step < FIRST_CHUNKS; step++) begin
        if (sum_chunk == CHUNK_BITS'(step)) begin
          lane_item_layer[lane] = LAYER_BITS'(layer_of(step, lane));
        end
      end
    end
  end

  if (STORED) begin : g_stored
    logic [CONTEXTS-1:0][MAGNITUDE_BITS-1:0] stored_magnitude;
    logic [CONTEXTS-1:0][LAYER_BITS-1:0]     stored_layer;
    logic                                    radius_chunk;

    assign radius_chunk = sum_chunk >= CHUNK_BITS'(RADIUS_CHUNK);

    // The stored worst of the earlier radius chunk is item 0
    assign item_magnitude = {lane_item_magnitude, (sum_chunk == CHUNK_BITS'(RADIUS_CHUNK)) ? MAGNITUDE_BITS'(0) : stored_magnitude[sum_context]};
    assign item_layer     = {lane_item_layer, stored_layer[sum_context]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_magnitude <= '0;
        stored_layer     <= '0;
      end else if (sum_valid && !sum_refit && radius_chunk && !last_chunk) begin
        stored_magnitude[sum_context] <= worst_magnitude;
        stored_layer[sum_context]     <= worst_layer;
      end
    end
  end else begin : g_direct
    assign item_magnitude = lane_item_magnitude;
    assign item_layer     = lane_item_layer;
  end

  // Items are in layer order, and the first of equal magnitudes wins
  always_comb begin
    for (int item = 0; item < ITEMS; item++) begin
      item_wins[item]    = 1'b1;
      item_exceeds[item] = item_magnitude[item] > MAGNITUDE_BITS'(cut);
      for (int other = 0; other < ITEMS; other++) begin
        if (other < item && item_magnitude[item] <= item_magnitude[other]) begin
          item_wins[item] = 1'b0;
        end
        if (other > item && item_magnitude[item] < item_magnitude[other]) begin
          item_wins[item] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    worst_magnitude = '0;
    worst_layer     = '0;
    for (int item = 0; item < ITEMS; item++) begin
      if (item_wins[item]) begin
        worst_magnitude = worst_magnitude | item_magnitude[item];
        worst_layer     = worst_layer | item_layer[item];
      end
    end
  end

  // ---------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------
  assign sum_mask = context_mask[sum_context];

  always_comb begin
    mask_count = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      mask_count = mask_count + LAYER_BITS'(sum_mask[layer]);
    end
  end

  assign decide_valid = sum_valid && !sum_refit && last_chunk;
  assign decide_refit = item_exceeds != '0 && mask_count >= LAYER_BITS'(REFIT_HITS);
  assign decide_mask  = sum_mask & ~(LAYERS'(1) << worst_layer);

endmodule
