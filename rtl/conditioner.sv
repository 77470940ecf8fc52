// ---------------------------------------------------------------
// conditioner.sv : hit position and time from end times
// ---------------------------------------------------------------
module conditioner
  import fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   stall,
  input  logic                   scan_en,

  input  logic [7:0]             velocity,
  input  logic [TDC_BITS-1:0]    offset,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [31:0]            in_data,
  input  logic                   in_end,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [POS_BITS-1:0]    out_position,
  output logic [TIME_BITS-1:0]   out_time,
  output logic [STRIP_BITS-1:0]  out_strip,
  output logic                   out_end,
  output logic [WINDOW_BITS-1:0] out_window,

  output logic                   idle
);

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------

  logic first_valid;
  logic first_ready;
  logic second_ready;

  assign second_ready = ~out_valid | out_ready;
  assign first_ready  = ~first_valid | second_ready;
  assign in_ready     = first_ready;

  // ---------------------------------------------------------------
  // Stage 1: differences and half products
  // ---------------------------------------------------------------

  logic [TDC_BITS-1:0]      time_a;
  logic [TDC_BITS-1:0]      time_b;
  logic signed [TDC_BITS:0] difference;
  logic [TDC_BITS:0]        sum;
  logic signed [TDC_BITS:0] corrected;
  logic signed [TDC_BITS+4:0] product_low;
  logic signed [TDC_BITS+4:0] product_high;

  assign time_a       = in_data[25:13];
  assign time_b       = in_data[12:0];
  assign difference   = $signed({1'b0, time_a}) - $signed({1'b0, time_b});
  assign sum          = {1'b0, time_a} + {1'b0, time_b};
  assign corrected    = $signed({1'b0, sum[TDC_BITS:1]}) - $signed({1'b0, offset});

  // The velocity product is split by nibble to share it between the stages
  assign product_low  = difference * $signed({1'b0, velocity[3:0]});
  assign product_high = difference * $signed({1'b0, velocity[7:4]});

  logic signed [TDC_BITS+4:0] first_low;
  logic signed [TDC_BITS+4:0] first_high;
  logic signed [TDC_BITS:0]   first_time;
  logic [STRIP_BITS-1:0]      first_strip;
  logic                       first_end;
  logic [WINDOW_BITS-1:0]     first_window;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_valid <= 1'b0;
    end else if (first_ready) begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid && first_ready) begin
      first_low    <= product_low;
      first_high   <= product_high;
      first_time   <= corrected;
      first_strip  <= in_data[31:26];
      first_end    <= in_end;
      first_window <= in_data[WINDOW_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------
  // Stage 2: position and time with saturation
  // ---------------------------------------------------------------

  logic signed [TDC_BITS+9:0] product;
  logic signed [TDC_BITS+1:0] scaled;
  logic [POS_BITS-1:0]        position_clamped;
  logic [TIME_BITS-1:0]       time_clamped;

  assign product = $signed({first_high[TDC_BITS+4], first_high, 4'd0})
                 + $signed({{5{first_low[TDC_BITS+4]}}, first_low});
  assign scaled  = product[TDC_BITS+9:8];

  always_comb begin
    if (scaled > $signed(15'sd2047)) begin
      position_clamped = 12'h7ff;
    end else if (scaled < -$signed(15'sd2048)) begin
      position_clamped = 12'h800;
    end else begin
      position_clamped = scaled[POS_BITS-1:0];
    end

    if (first_time > $signed(14'sd1023)) begin
      time_clamped = 11'h3ff;
    end else if (first_time < -$signed(14'sd1024)) begin
      time_clamped = 11'h400;
    end else begin
      time_clamped = first_time[TIME_BITS-1:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else if (second_ready) begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (first_valid && second_ready) begin
      out_position <= position_clamped;
      out_time     <= time_clamped;
      out_strip    <= first_strip;
      out_end      <= first_end;
      out_window   <= first_window;
    end
  end

  assign idle = ~first_valid & ~out_valid;

endmodule
