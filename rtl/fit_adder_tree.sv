// ---------------------------------------------------------------
// fit_adder_tree.sv : weighted sums of the lane products
// ---------------------------------------------------------------
module fit_adder_tree
  import fitter_pkg::*;
#(
  parameter int CHUNK_BITS   = $clog2((4 * LAYERS + LANES - 1) / LANES),
  parameter int PRODUCT_BITS = POS_BITS + OUT_BITS,
  parameter int SUM_BITS     = POS_BITS + WEIGHT_BITS + 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Product register
  input  logic                                  product_valid,
  input  logic [CONTEXT_BITS-1:0]               product_context,
  input  logic [CHUNK_BITS-1:0]                 product_chunk,
  input  logic                                  product_refit,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]    product,

  // Sum register
  output logic                                  sum_valid,
  output logic [CONTEXT_BITS-1:0]               sum_context,
  output logic [CHUNK_BITS-1:0]                 sum_chunk,
  output logic                                  sum_refit,
  output logic                                  sum_done,
  output logic [1:0]                            sum_group,
  output logic                                  sum_finish,
  output logic [SUM_BITS-1:0]                   sum_total
);

  localparam int FIRST_CHUNKS = (4 * LAYERS + LANES - 1) / LANES;
  localparam int GROUP_TIME   = 2;
  localparam int GROUP_RADIUS = 3;

  // Sums start at one half of the rounding step, and the last stage only
  // shifts and saturates.
  localparam logic [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(1) << (FRACTION_BITS - 1);

  // With fewer lanes than layers a sum spans several chunks, and where the
  // lane count does not divide the layer count a chunk ends one sum and
  // starts the next.
  localparam bit ACCUMULATE = LANES < LAYERS;
  localparam bit STRADDLE   = (LAYERS % LANES) != 0;

  function automatic int group_of(input int step, input int lane);
    return (step * LANES + lane) / LAYERS;
  endfunction

  function automatic int base_of(input int step);
    return (step * LANES) / LAYERS;
  endfunction

  function automatic bit starts_sum(input int step);
    return (step * LANES) % LAYERS == 0;
  endfunction

  function automatic bit ends_sum(input int step);
    return step * LANES + LANES >= (base_of(step) + 1) * LAYERS;
  endfunction

  logic [1:0]                      chunk_group;
  logic                            chunk_summed;
  logic                            chunk_ends;
  logic [LANES-1:0][SUM_BITS-1:0]  low_term;
  logic [LANES-1:0][SUM_BITS-1:0]  high_term;
  logic [SUM_BITS-1:0]             low_start;
  logic [SUM_BITS-1:0]             low_sum;
  logic [SUM_BITS-1:0]             high_sum;

  // ---------------------------------------------------------------
  // Chunk layout
  // ---------------------------------------------------------------
  always_comb begin
    chunk_group  = 2'(GROUP_RADIUS);
    chunk_summed = 1'b0;
    chunk_ends   = 1'b0;
    for (int step = 0; step < FIRST_CHUNKS; step++) begin
      if (product_chunk == CHUNK_BITS'(step)) begin
        chunk_group  = 2'(base_of(step));
        chunk_summed = base_of(step) < GROUP_RADIUS;
        chunk_ends   = ends_sum(step);
      end
    end
  end

  // Lane routing
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_term[lane]  = '0;
      high_term[lane] = '0;
      for (int step = 0; step < FIRST_CHUNKS; step++) begin
        if (product_chunk == CHUNK_BITS'(step) && group_of(step, lane) < GROUP_RADIUS) begin
          if (group_of(step, lane) == base_of(step)) begin
            low_term[lane] = product[lane][SUM_BITS-1:0];
          end else begin
            high_term[lane] = product[lane][SUM_BITS-1:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------
  always_comb begin
    low_sum  = low_start;
    high_sum = ROUND_HALF;
    for (int lane = 0; lane < LANES; lane++) begin
      low_sum = low_sum + low_term[lane];
    end
    if (STRADDLE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        high_sum = high_sum + high_term[lane];
      end
    end
  end

  // Partial sums per context
  if (ACCUMULATE) begin : g_partial
    logic [CONTEXTS-1:0][SUM_BITS-1:0] partial;
    logic                              chunk_starts;

    always_comb begin
      chunk_starts = 1'b1;
      for (int step = 0; step < FIRST_CHUNKS; step++) begin
        if (product_chunk == CHUNK_BITS'(step)) begin
          chunk_starts = starts_sum(step);
        end
      end
    end

    assign low_start = chunk_starts ? ROUND_HALF : partial[product_context];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial <= '0;
      end else if (product_valid && chunk_summed) begin
        partial[product_context] <= chunk_ends ? high_sum : low_sum;
      end
    end
  end else begin : g_single
    assign low_start = ROUND_HALF;
  end

  // ---------------------------------------------------------------
  // Sum register
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_context <= '0;
      sum_chunk   <= '0;
      sum_refit   <= 1'b0;
      sum_done    <= 1'b0;
      sum_group   <= '0;
      sum_finish  <= 1'b0;
      sum_total   <= '0;
    end else begin
      sum_valid   <= product_valid;
      sum_context <= product_context;
      sum_chunk   <= product_chunk;
      sum_refit   <= product_refit;
      sum_done    <= product_valid && chunk_summed && chunk_ends;
      sum_group   <= chunk_group;
      sum_finish  <= product_valid && product_refit && chunk_ends && chunk_group == 2'(GROUP_TIME);
      sum_total   <= low_sum;
    end
  end

endmodule
