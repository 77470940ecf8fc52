// ---------------------------------------------------------------
// register_master.sv : register-port master on cfg_clk
// ---------------------------------------------------------------
module register_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  import bench_pkg::*;

  localparam int ANSWER_CYCLES = 64;

  bit     busy = 1'b0;
  bit     previous_ack = 1'b0;
  time    answered_at = 0;
  longint ack_count = 0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Inputs change on the falling edge, and the acknowledge is sampled there,
  // so a request can be lowered within its acknowledge cycle.
  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && reg_ack !== 1'b0) bench_error("reg_ack is not 0 while cfg_rst_n is low");
    if (cfg_rst_n === 1'b1 && $isunknown(reg_ack)) bench_error("reg_ack is unknown");
    if (reg_ack === 1'b1) begin
      ack_count++;
      if (previous_ack) bench_error("reg_ack longer than one cycle");
      if (!busy && answered_at != $time) bench_error($sformatf("reg_ack with no request (address %04h)", reg_addr));
    end
    previous_ack = (reg_ack === 1'b1);
  end

  // Offer a request now; the next rising edge starts it
  task automatic request(input bit write, input logic [15:0] address, input logic [31:0] data);
    busy = 1'b1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'hDEAD_0000 | 32'(address);
  endtask

  // Wait for the acknowledge; a cfg_rst_n abandons the request. With keep set,
  // reg_req stays 1 so that the caller can offer the next request at once.
  task automatic answer(output logic [31:0] data, output bit error, output bit acknowledged, input bit keep = 1'b0);
    int cycles;
    cycles = 0;
    data = '0;
    error = 1'b0;
    acknowledged = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        error = reg_err;
        acknowledged = 1'b1;
        reg_req = keep;
        busy = keep;
        answered_at = $time;
        return;
      end
      cycles++;
      if (cycles > ANSWER_CYCLES) begin
        bench_error($sformatf("no acknowledge within %0d cfg_clk cycles (address %04h)", ANSWER_CYCLES, reg_addr));
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] data, output bit error, output bit acknowledged);
    @(negedge cfg_clk);
    request(write, address, write_data);
    answer(data, error, acknowledged);
  endtask

endmodule
