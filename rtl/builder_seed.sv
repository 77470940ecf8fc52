// ---------------------------------------------------------------
// builder_seed.sv : seed layer reads and seed queue
// ---------------------------------------------------------------
module builder_seed
  import fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   stall,

  input  logic [1:0]             road_strips,

  input  logic                   next_valid,
  input  logic [2:0]             next_slot,
  input  logic [5:0]             next_count,
  input  logic [WINDOW_BITS-1:0] next_window,
  output logic [3:0]             engine_sequence,
  output logic                   engine_active,

  output logic                   rd_enable,
  output logic [7:0]             rd_addr,
  input  logic [RECORD_BITS-1:0] rd_data,

  output logic [7:0]             free_mask,

  output logic                   first_seed_valid,
  output logic [3:0]             first_seed_sequence,
  output logic [STRIP_BITS-1:0]  first_seed_low,

  output logic                   seed_valid,
  output logic [3:0]             seed_sequence,
  output logic [STRIP_BITS-1:0]  seed_low,
  output logic [STRIP_BITS:0]    seed_high,
  output logic [POS_BITS-1:0]    seed_position,
  output logic [TIME_BITS-1:0]   seed_time,
  output logic [INDEX_BITS-1:0]  seed_index,
  output logic [WINDOW_BITS-1:0] seed_window,
  output logic                   seed_last,
  input  logic                   advance,

  output logic                   idle
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------

  logic [2:0]             slot;
  logic [5:0]             count;
  logic [5:0]             index;
  logic [WINDOW_BITS-1:0] window;

  assign engine_active = (index < count);

  logic address_valid;
  logic read_valid;
  logic capture_valid;
  logic queue_valid [DEPTH];

  // Room in the queue, counting reads in flight and the seed that leaves now
  logic [2:0] occupancy;
  logic       room;

  always_comb begin
    occupancy = {2'd0, address_valid} + {2'd0, read_valid} + {2'd0, capture_valid};
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + {2'd0, queue_valid[i]};
    end
  end

  assign room = (occupancy < 3'(DEPTH)) | (advance & (occupancy == 3'(DEPTH)));

  logic                   switch_window;
  logic [5:0]             issue_base;
  logic [5:0]             count_after;
  logic [2:0]             slot_after;
  logic [WINDOW_BITS-1:0] window_after;
  logic                   issue;
  logic [5:0]             index_after;

  assign switch_window = ~engine_active & next_valid;
  assign issue_base    = switch_window ? 6'd0 : index;
  assign count_after   = switch_window ? next_count : count;
  assign slot_after    = switch_window ? next_slot : slot;
  assign window_after  = switch_window ? next_window : window;
  assign issue         = room & (issue_base < count_after);
  assign index_after   = issue_base + {5'd0, issue};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot            <= '0;
      count           <= '0;
      index           <= '0;
      window          <= '0;
      engine_sequence <= 4'hf;
    end else begin
      slot   <= slot_after;
      count  <= count_after;
      index  <= index_after;
      window <= window_after;
      if (switch_window) begin
        engine_sequence <= engine_sequence + 4'd1;
      end
    end
  end

  logic leave;

  assign leave = (switch_window | engine_active) & ~(index_after < count_after);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_mask <= '0;
    end else begin
      free_mask <= leave ? (8'd1 << slot_after) : 8'd0;
    end
  end

  // ---------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------

  logic read_enable;

  // Store pins have no reset. The enable clears on the first edge of the reset.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_enable <= 1'b0;
      rd_addr     <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        rd_addr <= {slot_after, issue_base[4:0]};
      end
    end
  end

  // No read in a stalled cycle, so the store output keeps the held stage
  assign rd_enable = read_enable & ~stall;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      address_valid <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      read_valid    <= address_valid;
      capture_valid <= read_valid;
    end
  end

  logic [3:0]             address_sequence;
  logic [INDEX_BITS-1:0]  address_index;
  logic                   address_last;
  logic [WINDOW_BITS-1:0] address_window;
  logic [3:0]             read_sequence;
  logic [INDEX_BITS-1:0]  read_index;
  logic                   read_last;
  logic [WINDOW_BITS-1:0] read_window;
  logic [3:0]             capture_sequence;
  logic [INDEX_BITS-1:0]  capture_index;
  logic                   capture_last;
  logic [WINDOW_BITS-1:0] capture_window;
  logic [RECORD_BITS-1:3] capture_data;

  always_ff @(posedge clk) begin
    address_sequence <= switch_window ? engine_sequence + 4'd1 : engine_sequence;
    address_index    <= issue_base[INDEX_BITS-1:0];
    address_last     <= (issue_base + 6'd1 == count_after);
    address_window   <= window_after;
    read_sequence    <= address_sequence;
    read_index       <= address_index;
    read_last        <= address_last;
    read_window      <= address_window;
    capture_sequence <= read_sequence;
    capture_index    <= read_index;
    capture_last     <= read_last;
    capture_window   <= read_window;
  end

  // Capture right at the store output
  always_ff @(posedge clk) begin
    capture_data <= rd_data[RECORD_BITS-1:3];
  end

  // ---------------------------------------------------------------
  // Seed road bounds
  // ---------------------------------------------------------------

  logic [STRIP_BITS-1:0] capture_strip;
  logic [STRIP_BITS-1:0] capture_low;
  logic [STRIP_BITS:0]   capture_high;

  assign capture_strip = capture_data[8:3];
  assign capture_low   = (capture_strip > {4'd0, road_strips})
                       ? capture_strip - {4'd0, road_strips} : '0;
  assign capture_high  = {1'b0, capture_strip} + {5'd0, road_strips};

  assign first_seed_valid    = capture_valid & (capture_index == '0);
  assign first_seed_sequence = capture_sequence;
  assign first_seed_low      = capture_low;

  // ---------------------------------------------------------------
  // Seed queue
  // ---------------------------------------------------------------

  logic [3:0]             queue_sequence [DEPTH];
  logic [STRIP_BITS-1:0]  queue_low      [DEPTH];
  logic [STRIP_BITS:0]    queue_high     [DEPTH];
  logic [POS_BITS-1:0]    queue_position [DEPTH];
  logic [TIME_BITS-1:0]   queue_time     [DEPTH];
  logic [INDEX_BITS-1:0]  queue_index    [DEPTH];
  logic [WINDOW_BITS-1:0] queue_window   [DEPTH];
  logic                   queue_last     [DEPTH];

  logic shift_valid [DEPTH];
  logic push_here   [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shift_valid[i] = advance ? 1'b0 : queue_valid[i];
      end else begin
        shift_valid[i] = advance ? queue_valid[i+1] : queue_valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = capture_valid & ~shift_valid[i];
      end else begin
        push_here[i] = capture_valid & ~shift_valid[i] & shift_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= shift_valid[i] | push_here[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_here[i]) begin
        queue_sequence[i] <= capture_sequence;
        queue_low[i]      <= capture_low;
        queue_high[i]     <= capture_high;
        queue_position[i] <= capture_data[31:20];
        queue_time[i]     <= capture_data[19:9];
        queue_index[i]    <= capture_index;
        queue_window[i]   <= capture_window;
        queue_last[i]     <= capture_last;
      end else if (advance && i < DEPTH - 1) begin
        queue_sequence[i] <= queue_sequence[i+1];
        queue_low[i]      <= queue_low[i+1];
        queue_high[i]     <= queue_high[i+1];
        queue_position[i] <= queue_position[i+1];
        queue_time[i]     <= queue_time[i+1];
        queue_index[i]    <= queue_index[i+1];
        queue_window[i]   <= queue_window[i+1];
        queue_last[i]     <= queue_last[i+1];
      end
    end
  end

  assign seed_valid    = queue_valid[0];
  assign seed_sequence = queue_sequence[0];
  assign seed_low      = queue_low[0];
  assign seed_high     = queue_high[0];
  assign seed_position = queue_position[0];
  assign seed_time     = queue_time[0];
  assign seed_index    = queue_index[0];
  assign seed_window   = queue_window[0];
  assign seed_last     = queue_last[0];

  assign idle = ~engine_active & ~address_valid & ~read_valid & ~capture_valid
              & ~queue_valid[0] & (free_mask == 8'd0);

endmodule
