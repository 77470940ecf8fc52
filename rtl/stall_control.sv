// ---------------------------------------------------------------
// stall_control.sv : registered output stall and its copies
// ---------------------------------------------------------------
module stall_control
  import fitter_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             trk_valid,
  input  logic             trk_ready,
  output logic [TILES-1:0] stall_tile,
  output logic             stall_merger,
  output logic             stall_strip,
  output logic             stall_front
);

  logic stall_next;

  assign stall_next = trk_valid & ~trk_ready;

  // Stall copies
  // Each copy is placed beside the region that it freezes. They load
  // the same value at the same edge and must stay separate registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_tile   <= '0;
      stall_merger <= 1'b0;
      stall_strip  <= 1'b0;
      stall_front  <= 1'b0;
    end else begin
      stall_tile   <= {TILES{stall_next}};
      stall_merger <= stall_next;
      stall_strip  <= stall_next;
      stall_front  <= stall_next;
    end
  end

endmodule
