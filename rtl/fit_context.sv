// ---------------------------------------------------------------
// fit_context.sv : one candidate context and its pass state
// ---------------------------------------------------------------
module fit_context
  import fitter_pkg::*;
#(
  parameter int INDEX      = 0,
  parameter int CHUNK_BITS = $clog2((4 * LAYERS + LANES - 1) / LANES)
) (
  input  logic                    clk,
  input  logic                    candidate_clk,
  input  logic                    word_clk,
  input  logic                    rst_n,

  // Candidate and words
  input  logic                    allocate,
  input  logic                    refit_load,
  input  logic [HITS_BITS-1:0]    cand_hits,
  input  logic [LAYERS-1:0]       cand_mask,
  input  logic [TAG_BITS-1:0]     cand_tag,
  input  logic                    cand_reuse,
  input  logic [WORD_BITS-1:0]    input_word,
  input  logic [WORD_BITS-1:0]    held_word,

  // Scheduler
  input  logic                    issue,
  output logic                    idle,
  output logic                    waiting,
  output logic                    first_ready,
  output logic                    refit_ready,
  output logic [CHUNK_BITS-1:0]   chunk,

  // Last stage
  input  logic [CONTEXT_BITS-1:0] sum_context,
  input  logic                    sum_done,
  input  logic [1:0]              sum_group,
  input  logic [OUT_BITS-1:0]     sum_rounded,
  input  logic                    sum_finish,
  input  logic                    decide_valid,
  input  logic                    decide_refit,
  input  logic [LAYERS-1:0]       decide_mask,

  // Stored candidate and results
  output logic [HITS_BITS-1:0]    hits,
  output logic [LAYERS-1:0]       mask,
  output logic [TAG_BITS-1:0]     tag,
  output logic [WORD_BITS-1:0]    word,
  output logic [OUT_BITS-1:0]     intercept,
  output logic [OUT_BITS-1:0]     slope,
  output logic [OUT_BITS-1:0]     crossing_time
);

  // ---------------------------------------------------------------
  // Pass layout
  // ---------------------------------------------------------------
  localparam int FIRST_CHUNKS    = (4 * LAYERS + LANES - 1) / LANES;
  localparam int REFIT_CHUNKS    = (3 * LAYERS + LANES - 1) / LANES;
  localparam int INTERCEPT_CHUNK = (2 * LAYERS - 1) / LANES;
  localparam int RADIUS_CHUNK    = (3 * LAYERS) / LANES;

  localparam logic [1:0] GROUP_SLOPE     = 2'd0;
  localparam logic [1:0] GROUP_INTERCEPT = 2'd1;
  localparam logic [1:0] GROUP_TIME      = 2'd2;

  // A radius chunk reads the slope in its operand stage and the intercept
  // in its multiply stage. It waits three cycles after the chunk that ends
  // the intercept sum, which also covers the slope sum issued before it.
  localparam logic [1:0] INTERCEPT_DELAY = 2'd2;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    FIRST     = 3'd1,
    CHECK     = 3'd2,
    WAIT_WORD = 3'd3,
    REFIT     = 3'd4,
    FINISH    = 3'd5
  } state_t;

  state_t                state;
  state_t                state_next;
  logic [CHUNK_BITS-1:0] chunk_next;
  logic [1:0]            intercept_delay;
  logic                  own_stage;
  logic                  own_sum;
  logic                  own_decide;
  logic                  own_finish;

  assign own_stage  = sum_context == CONTEXT_BITS'(INDEX);
  assign own_sum    = own_stage && sum_done;
  assign own_decide = own_stage && decide_valid;
  assign own_finish = own_stage && sum_finish;

  // ---------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------
  always_comb begin
    state_next = state;
    chunk_next = chunk;
    case (state)
      IDLE: begin
        if (allocate) begin
          state_next = FIRST;
          chunk_next = CHUNK_BITS'(issue);
        end
      end
      FIRST: begin
        if (issue) begin
          if (chunk == CHUNK_BITS'(FIRST_CHUNKS - 1)) begin
            state_next = CHECK;
            chunk_next = '0;
          end else begin
            chunk_next = chunk + 1'b1;
          end
        end
      end
      CHECK: begin
        if (own_decide) begin
          state_next = decide_refit ? WAIT_WORD : IDLE;
        end
      end
      WAIT_WORD: begin
        if (refit_load) begin
          state_next = REFIT;
          chunk_next = CHUNK_BITS'(issue);
        end
      end
      REFIT: begin
        if (issue) begin
          if (chunk == CHUNK_BITS'(REFIT_CHUNKS - 1)) begin
            state_next = FINISH;
            chunk_next = '0;
          end else begin
            chunk_next = chunk + 1'b1;
          end
        end
      end
      FINISH: begin
        if (own_finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
        chunk_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      chunk <= '0;
    end else begin
      state <= state_next;
      chunk <= chunk_next;
    end
  end

  // Intercept wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intercept_delay <= '0;
    end else if (issue && chunk == CHUNK_BITS'(INTERCEPT_CHUNK)) begin
      intercept_delay <= INTERCEPT_DELAY;
    end else if (intercept_delay != '0) begin
      intercept_delay <= intercept_delay - 1'b1;
    end
  end

  // Scheduler flags
  assign idle        = state == IDLE;
  assign waiting     = state == WAIT_WORD;
  assign refit_ready = state == REFIT;
  assign first_ready = state == FIRST && (chunk < CHUNK_BITS'(RADIUS_CHUNK) || intercept_delay == '0);

  // ---------------------------------------------------------------
  // Candidate and word
  // ---------------------------------------------------------------
  // Their clocks pulse only on a load
  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
      tag  <= '0;
    end else begin
      hits <= cand_hits;
      tag  <= cand_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (allocate) begin
      mask <= cand_mask;
    end else if (own_decide && decide_refit) begin
      mask <= decide_mask;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= allocate && cand_reuse ? held_word : input_word;
    end
  end

  // ---------------------------------------------------------------
  // Rounded sums
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
    end else if (own_sum && sum_group == GROUP_SLOPE) begin
      slope <= sum_rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intercept <= '0;
    end else if (own_sum && sum_group == GROUP_INTERCEPT) begin
      intercept <= sum_rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_time <= '0;
    end else if (own_sum && sum_group == GROUP_TIME) begin
      crossing_time <= sum_rounded;
    end
  end

endmodule
