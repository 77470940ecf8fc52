// ---------------------------------------------------------------
// hit_input.sv : hit port skid buffer and layer window state
// ---------------------------------------------------------------
module hit_input
  import fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_port_n,
  input  logic                   rst_core_n,
  input  logic                   stall,

  input  logic                   run,
  input  logic [WINDOW_BITS-1:0] stop_target,
  input  logic                   stop_target_valid,

  input  logic [31:0]            hit_data,
  input  logic                   hit_end,
  input  logic                   hit_valid,
  output logic                   hit_ready,

  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic                   out_end,
  input  logic                   out_ready,

  output logic                   synced,
  output logic                   window_open,
  output logic [WINDOW_BITS-1:0] last_window,
  output logic                   stopped,
  output logic                   idle
);

  // ---------------------------------------------------------------
  // Port transfers
  // ---------------------------------------------------------------

  logic accept;
  logic push;
  logic pop;

  assign accept = hit_valid & hit_ready;

  // Everything up to and including the first end marker is discarded
  assign push = accept & synced;
  assign pop  = out_valid & out_ready & ~stall;

  // ---------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [31:0] head_data;
  logic        head_end;
  logic [31:0] tail_data;
  logic        tail_end;

  // Count 3 cannot occur. An upset there empties the buffer.
  always_comb begin
    case (count)
      2'd0: count_next = push ? 2'd1 : 2'd0;
      2'd1: count_next = (push == pop) ? 2'd1 : (push ? 2'd2 : 2'd0);
      2'd2: count_next = pop ? 2'd1 : 2'd2;
      default: count_next = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count == 2'd2) begin
        head_data <= tail_data;
        head_end  <= tail_end;
      end else begin
        head_data <= hit_data;
        head_end  <= hit_end;
      end
    end else if (push && count == 2'd0) begin
      head_data <= hit_data;
      head_end  <= hit_end;
    end

    if (push && count_next == 2'd2) begin
      tail_data <= hit_data;
      tail_end  <= hit_end;
    end
  end

  assign out_valid = (count == 2'd1) | (count == 2'd2);
  assign out_data  = head_data;
  assign out_end   = head_end;
  assign idle      = (count == 2'd0);

  // ---------------------------------------------------------------
  // Window state at the port
  // ---------------------------------------------------------------

  logic                   started;
  logic                   synced_next;
  logic                   open_next;
  logic [WINDOW_BITS-1:0] last_next;

  always_comb begin
    synced_next  = synced;
    open_next    = window_open;
    last_next    = last_window;
    if (accept && hit_end) begin
      synced_next = 1'b1;
      open_next   = 1'b0;
      last_next   = hit_data[WINDOW_BITS-1:0];
    end else if (accept && synced) begin
      open_next   = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started     <= 1'b0;
      synced      <= 1'b0;
      window_open <= 1'b0;
      last_window <= '0;
    end else begin
      started     <= started | accept;
      synced      <= synced_next;
      window_open <= open_next;
      last_window <= last_next;
    end
  end

  // ---------------------------------------------------------------
  // Stop rule and ready
  // ---------------------------------------------------------------

  function automatic logic behind_target(input logic                   target_valid,
                                         input logic [WINDOW_BITS-1:0] target,
                                         input logic [WINDOW_BITS-1:0] window);
    logic [WINDOW_BITS-1:0] distance;
    distance = target - window;
    return target_valid & (distance != '0) & ~distance[WINDOW_BITS-1];
  endfunction

  // The port inputs arrive late, so both outcomes of a transfer are prepared
  logic permit_idle;
  logic permit_marker;
  logic permit_next;
  logic full_next;
  logic permit;

  assign permit_idle   = run
                       | (started & ~synced)
                       | (synced & (window_open | behind_target(stop_target_valid, stop_target, last_window)));
  assign permit_marker = run | behind_target(stop_target_valid, stop_target, hit_data[WINDOW_BITS-1:0]);
  assign permit_next   = accept ? (~hit_end | permit_marker) : permit_idle;
  assign full_next     = ~pop & ((count == 2'd2) | ((count == 2'd1) & accept & synced));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      permit <= 1'b0;
    end else begin
      permit <= permit_next;
    end
  end

  assign stopped = ~permit;

  // Ready clears at once on the port reset and stays low until the core is out of reset
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= rst_core_n & permit_next & ~full_next;
    end
  end

endmodule
