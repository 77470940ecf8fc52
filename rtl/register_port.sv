// ---------------------------------------------------------------
// register_port.sv : cfg_clk side of the register handshake
// ---------------------------------------------------------------
module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_level,
  input  logic [31:0] answer_rdata,
  input  logic        answer_err,
  input  logic        core_alive
);

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  // Neither synchronizer is reset by cfg_rst_n, so that both show the
  // clk side as it is in the first cycle after the port leaves reset.
  logic answer_sync;
  logic alive_sync;

  synchronizer u_answer_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (answer_level),
    .q     (answer_sync)
  );

  synchronizer u_alive_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // ---------------------------------------------------------------
  // Request state machine
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    REQUEST = 2'b01,
    ANSWER  = 2'b10
  } state_t;

  state_t state;
  logic   start;

  // A request waits for the previous answer level to fall
  assign start = reg_req & ~answer_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state         <= IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_err       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      case (state)
        IDLE: begin
          reg_ack   <= 1'b0;
          reg_err   <= 1'b0;
          reg_rdata <= '0;
          if (start && !alive_sync) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            state   <= ANSWER;
          end else if (start) begin
            request_level <= 1'b1;
            state         <= REQUEST;
          end
        end
        REQUEST: begin
          if (!alive_sync) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b1;
            reg_err       <= 1'b1;
            state         <= ANSWER;
          end else if (answer_sync) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b1;
            reg_err       <= answer_err;
            reg_rdata     <= answer_rdata;
            state         <= ANSWER;
          end
        end
        ANSWER: begin
          reg_ack   <= 1'b0;
          reg_err   <= 1'b0;
          reg_rdata <= '0;
          state     <= IDLE;
        end
        default: begin
          request_level <= 1'b0;
          reg_ack       <= 1'b0;
          reg_err       <= 1'b0;
          reg_rdata     <= '0;
          state         <= IDLE;
        end
      endcase
    end
  end

  // Held from the start of a request until its answer. A request that has
  // crossed may still be loaded by the clk side after cfg_rst_n falls, so
  // the fields never load while the port is in reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && state == IDLE && start) begin
      request_write <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
