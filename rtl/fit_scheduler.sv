// ---------------------------------------------------------------
// fit_scheduler.sv : context allocation and lane issue order
// ---------------------------------------------------------------
module fit_scheduler
  import fitter_pkg::*;
#(
  parameter int CHUNK_BITS = $clog2((4 * LAYERS + LANES - 1) / LANES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Input register
  input  logic                                 cand_valid,
  input  logic                                 word_valid,
  input  logic                                 word_refit,
  input  logic [CONTEXT_BITS-1:0]              word_context,

  // Contexts
  input  logic [CONTEXTS-1:0]                  context_idle,
  input  logic [CONTEXTS-1:0]                  context_waiting,
  input  logic [CONTEXTS-1:0]                  context_first_ready,
  input  logic [CONTEXTS-1:0]                  context_refit_ready,
  input  logic [CONTEXTS-1:0][CHUNK_BITS-1:0]  context_chunk,
  output logic [CONTEXTS-1:0]                  allocate,
  output logic [CONTEXTS-1:0]                  refit_load,
  output logic [CONTEXTS-1:0]                  issue,

  // Issue register
  output logic                                 issue_valid,
  output logic [CONTEXT_BITS-1:0]              issue_context,
  output logic [CHUNK_BITS-1:0]                issue_chunk,
  output logic                                 issue_refit
);

  localparam int PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  // Bit of the pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * CONTEXTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // First was allocated before second
  function automatic logic is_older(input logic [PAIRS-1:0] order, input int first, input int second);
    if (first < second) begin
      return order[pair_index(first, second)];
    end
    return !order[pair_index(second, first)];
  endfunction

  logic [PAIRS-1:0]              earlier;
  logic [CONTEXTS-1:0]           refit_set;
  logic [CONTEXTS-1:0]           oldest_refit;
  logic [CONTEXTS-1:0]           oldest_first;
  logic [CONTEXTS-1:0]           pick;
  logic [CONTEXT_BITS-1:0]       pick_index;
  logic [CHUNK_BITS-1:0]         pick_chunk;

  // ---------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------
  // Lowest free context
  assign allocate = cand_valid ? context_idle & (~context_idle + 1'b1) : '0;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      refit_load[k] = word_valid && word_refit && word_context == CONTEXT_BITS'(k) && context_waiting[k];
    end
  end

  // Age order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier <= '0;
    end else begin
      for (int first = 0; first < CONTEXTS; first++) begin
        for (int second = first + 1; second < CONTEXTS; second++) begin
          if (allocate[second]) begin
            earlier[pair_index(first, second)] <= 1'b1;
          end else if (allocate[first]) begin
            earlier[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------
  // A refit word in the input register can issue in the same cycle, and so
  // can a new candidate when no older context has a chunk ready.
  assign refit_set = context_refit_ready | refit_load;

  always_comb begin
    for (int candidate = 0; candidate < CONTEXTS; candidate++) begin
      oldest_refit[candidate] = refit_set[candidate];
      oldest_first[candidate] = context_first_ready[candidate];
      for (int other = 0; other < CONTEXTS; other++) begin
        if (other != candidate && is_older(earlier, other, candidate)) begin
          if (refit_set[other]) begin
            oldest_refit[candidate] = 1'b0;
          end
          if (context_first_ready[other]) begin
            oldest_first[candidate] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    if (refit_set != '0) begin
      pick = oldest_refit;
    end else if (context_first_ready != '0) begin
      pick = oldest_first;
    end else begin
      pick = allocate;
    end
  end

  assign issue = pick;

  always_comb begin
    pick_index = '0;
    pick_chunk = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (pick[k]) begin
        pick_index = pick_index | CONTEXT_BITS'(k);
        pick_chunk = pick_chunk | context_chunk[k];
      end
    end
  end

  // ---------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_context <= '0;
      issue_chunk   <= '0;
      issue_refit   <= 1'b0;
    end else begin
      issue_valid <= pick != '0;
      if (pick != '0) begin
        issue_context <= pick_index;
        issue_chunk   <= pick_chunk;
        issue_refit   <= refit_set != '0;
      end
    end
  end

endmodule
