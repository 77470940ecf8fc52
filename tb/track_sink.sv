// ---------------------------------------------------------------
// track_sink.sv : track stream sink with ready patterns
// ---------------------------------------------------------------
module track_sink (
  input  logic        clk,
  input  logic        trk_valid,
  input  int          mode,
  input  int unsigned seed,
  output logic        trk_ready
);

  import bench_pkg::*;

  // Ready patterns
  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_HOLD_LOW    = 3;
  localparam int READY_SPARSE      = 4;

  random_source random;
  int gap_left = 0;
  int delay_left = 0;

  initial begin
    trk_ready = 1'b0;
    random = new(64'(seed) + 64'h5EED);
  end

  always @(posedge clk) begin
    case (mode)
      READY_ALWAYS: trk_ready <= 1'b1;
      READY_HOLD_LOW: trk_ready <= 1'b0;

      // Single-cycle drops, and now and then a longer gap
      READY_RANDOM: begin
        if (gap_left > 0) begin
          gap_left--;
          trk_ready <= 1'b0;
        end else if (random.chance(1, 48)) begin
          gap_left = random.range(2, 40);
          trk_ready <= 1'b0;
        end else begin
          trk_ready <= !random.chance(1, 5);
        end
      end

      // Ready only after a word is seen, lowered after each transfer
      READY_AFTER_VALID: begin
        if (trk_valid !== 1'b1) begin
          trk_ready <= 1'b0;
        end else if (trk_ready) begin
          trk_ready <= 1'b0;
          delay_left = random.range(0, 3);
        end else if (delay_left > 0) begin
          delay_left--;
        end else begin
          trk_ready <= 1'b1;
        end
      end

      // Ready about one cycle in three
      READY_SPARSE: trk_ready <= random.chance(1, 3);

      default: trk_ready <= 1'b1;
    endcase
  end

endmodule
