// ---------------------------------------------------------------
// clusterer.sv : strip clustering into the cluster ring
// ---------------------------------------------------------------
module clusterer
  import fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   stall,
  input  logic                   scan_en,

  input  logic [7:0]             cluster_window,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [POS_BITS-1:0]    in_position,
  input  logic [TIME_BITS-1:0]   in_time,
  input  logic [STRIP_BITS-1:0]  in_strip,
  input  logic                   in_end,
  input  logic [WINDOW_BITS-1:0] in_window,

  output logic                   head_valid,
  output logic [WINDOW_BITS-1:0] head_window,
  output logic [2:0]             head_slot,
  output logic [5:0]             head_count,
  output logic [63:0]            head_strips,
  output logic [STRIP_BITS-1:0]  head_low_strip,
  input  logic                   take,
  input  logic [7:0]             free_mask,

  input  logic [2:0]             lookup_slot,
  output logic [63:0]            lookup_strips,

  input  logic                   rd_enable,
  input  logic [7:0]             rd_addr,
  output logic [RECORD_BITS-1:0] rd_data,

  output logic                   order_drop,
  output logic                   cap_drop,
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
  // Ring state
  // ---------------------------------------------------------------

  logic [7:0] busy;
  logic [2:0] fill_slot;
  logic [2:0] take_slot;
  logic [3:0] pending;

  // A new window waits until its slot has been freed by the builder
  assign in_ready = ~busy[fill_slot];

  logic accept;

  assign accept = in_valid & in_ready;

  // ---------------------------------------------------------------
  // Join decision
  // ---------------------------------------------------------------

  logic                   cluster_open;
  logic [POS_BITS-1:0]    first_position;
  logic [POS_BITS-1:0]    last_position;
  logic [STRIP_BITS-1:0]  first_strip;
  logic [STRIP_BITS-1:0]  last_strip;
  logic [TIME_BITS-1:0]   least_time;
  logic [TIME_BITS-1:0]   last_time;

  logic signed [TIME_BITS:0] time_step;
  logic [TIME_BITS:0]        time_gap;
  logic                      out_of_order;
  logic                      adjacent;
  logic                      join_hit;
  logic                      earlier;

  assign time_step    = $signed({in_time[TIME_BITS-1], in_time})
                      - $signed({last_time[TIME_BITS-1], last_time});
  assign time_gap     = time_step[TIME_BITS] ? -time_step : time_step;
  assign out_of_order = cluster_open & (in_strip <= last_strip);
  assign adjacent     = (in_strip == last_strip + 6'd1);
  assign join_hit     = cluster_open & adjacent & (time_gap <= {4'd0, cluster_window});
  assign earlier      = $signed(in_time) < $signed(least_time);

  logic hit_taken;
  logic hit_dropped;
  logic closing;

  assign hit_taken   = accept & ~in_end & ~out_of_order;
  assign hit_dropped = accept & ~in_end & out_of_order;
  assign closing     = cluster_open & ((accept & in_end) | (hit_taken & ~join_hit));

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cluster_open <= 1'b0;
    end else if (accept) begin
      cluster_open <= ~in_end & (cluster_open | hit_taken);
    end
  end

  always_ff @(posedge gclk) begin
    if (hit_taken) begin
      last_position <= in_position;
      last_strip    <= in_strip;
      last_time     <= in_time;
      if (join_hit) begin
        if (earlier) begin
          least_time <= in_time;
        end
      end else begin
        first_position <= in_position;
        first_strip    <= in_strip;
        least_time     <= in_time;
      end
    end
  end

  // ---------------------------------------------------------------
  // Closing record
  // ---------------------------------------------------------------

  logic [POS_BITS:0]        position_sum;
  logic [STRIP_BITS:0]      strip_sum;
  logic [STRIP_BITS-1:0]    strip_span;
  logic [STRIP_BITS-1:0]    centre_strip;
  logic [WIDTH_BITS-1:0]    width;
  logic [RECORD_BITS-1:0]   record;

  assign position_sum = {first_position[POS_BITS-1], first_position}
                      + {last_position[POS_BITS-1], last_position};
  assign strip_sum    = {1'b0, first_strip} + {1'b0, last_strip};
  assign centre_strip = strip_sum[STRIP_BITS:1];
  assign strip_span   = last_strip - first_strip;
  assign width        = (strip_span > 6'd7) ? 3'd7 : strip_span[WIDTH_BITS-1:0];
  assign record       = {position_sum[POS_BITS:1], least_time, centre_strip, width};

  // ---------------------------------------------------------------
  // Record index and cap of the open window
  // ---------------------------------------------------------------

  logic [5:0]            record_count;
  logic [5:0]            record_count_next;
  logic                  write_record;
  logic                  dropped_record;
  logic                  first_record;
  logic [STRIP_BITS-1:0] low_strip;
  logic [STRIP_BITS-1:0] low_strip_next;

  assign write_record      = closing & ~record_count[5];
  assign dropped_record    = closing & record_count[5];
  assign first_record      = write_record & (record_count == 6'd0);
  assign record_count_next = record_count + {5'd0, write_record};
  assign low_strip_next    = first_record ? centre_strip : low_strip;

  always_ff @(posedge gclk) begin
    low_strip <= low_strip_next;
  end

  logic window_close;

  assign window_close = accept & in_end;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_count <= '0;
    end else if (window_close) begin
      record_count <= '0;
    end else begin
      record_count <= record_count_next;
    end
  end

  // ---------------------------------------------------------------
  // Strip maps
  // ---------------------------------------------------------------

  // One bit a strip marks each record centre of a window, one map a ring
  // slot. Each map has its own clock gate, open in the cycles that write a
  // record of its slot. A window without records leaves its slot's map as
  // it was, so the builder reads a map only with a record count above zero.
  logic [63:0] map_strips [RING_WINDOWS];
  logic [63:0] centre_bit;

  assign centre_bit = 64'd1 << centre_strip;

  for (genvar slot = 0; slot < RING_WINDOWS; slot++) begin : g_map
    logic map_clock;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (~stall & write_record & (fill_slot == 3'(slot))),
      .test_enable (scan_en),
      .gclk        (map_clock)
    );

    always_ff @(posedge map_clock or negedge rst_core_n) begin
      if (!rst_core_n) begin
        map_strips[slot] <= '0;
      end else begin
        map_strips[slot] <= centre_bit | (map_strips[slot] & {64{~first_record}});
      end
    end
  end

  assign head_strips   = map_strips[take_slot];
  assign lookup_strips = map_strips[lookup_slot];

  // ---------------------------------------------------------------
  // Per-window registers of the ring
  // ---------------------------------------------------------------

  logic [WINDOW_BITS-1:0] slot_window [8];
  logic [5:0]             slot_count [8];
  logic [STRIP_BITS-1:0]  slot_low [8];

  always_ff @(posedge gclk) begin
    if (window_close) begin
      slot_window[fill_slot] <= in_window;
      slot_count[fill_slot]  <= record_count_next;
      slot_low[fill_slot]    <= low_strip_next;
    end
  end

  logic [7:0] fill_mask;

  assign fill_mask = window_close ? (8'd1 << fill_slot) : 8'd0;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy      <= '0;
      fill_slot <= '0;
      take_slot <= '0;
      pending   <= '0;
    end else begin
      busy <= (busy & ~free_mask) | fill_mask;
      if (window_close) begin
        fill_slot <= fill_slot + 3'd1;
      end
      if (take) begin
        take_slot <= take_slot + 3'd1;
      end
      // More than eight closed windows cannot occur. An upset there clears the count.
      if (pending > 4'd8) begin
        pending <= 4'd0;
      end else begin
        pending <= pending + {3'd0, window_close} - {3'd0, take};
      end
    end
  end

  assign head_valid   = (pending != 4'd0);
  assign head_slot    = take_slot;

  // The head slot's window, count and lowest record strip are registers of
  // their own, loaded with the entry that take_slot points at after the
  // edge, the window being closed included. The builder's path from
  // take_slot through the candidate search then starts without the slot
  // multiplexer (+0.014 ns at the slow corner in the first build with sign-off's extraction).
  logic [2:0] take_next;

  assign take_next = take ? take_slot + 3'd1 : take_slot;

  always_ff @(posedge gclk) begin
    if (window_close && fill_slot == take_next) begin
      head_window    <= in_window;
      head_count     <= record_count_next;
      head_low_strip <= low_strip_next;
    end else begin
      head_window    <= slot_window[take_next];
      head_count     <= slot_count[take_next];
      head_low_strip <= slot_low[take_next];
    end
  end

  // ---------------------------------------------------------------
  // Cluster store write port
  // ---------------------------------------------------------------

  logic                   write_enable;
  logic [7:0]             write_addr;
  logic [RECORD_BITS-1:0] write_data;

  // Store pins have no reset. The enable clears on the first edge of the reset.
  always_ff @(posedge gclk) begin
    if (!rst_core_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= write_record;
      if (write_record) begin
        write_addr <= {fill_slot, record_count[4:0]};
        write_data <= record;
      end
    end
  end

  sram_cluster u_store (
    .clk       (clk),
    .wr_enable (write_enable & ~stall),
    .wr_addr   (write_addr),
    .wr_data   (write_data),
    .rd_enable (rd_enable),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // ---------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------

  // The pulses run on the free clock and are blocked in a stalled cycle, so the
  // counters, which never stall, see each event once

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      order_drop <= 1'b0;
      cap_drop   <= 1'b0;
    end else begin
      order_drop <= hit_dropped & ~stall;
      cap_drop   <= dropped_record & ~stall;
    end
  end

  assign idle = ~cluster_open & ~write_enable & (busy == 8'd0) & (pending == 4'd0);

endmodule
