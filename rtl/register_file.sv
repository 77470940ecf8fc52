// ---------------------------------------------------------------
// register_file.sv : clk side of the register map
// ---------------------------------------------------------------
module register_file
  import fitter_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_port_n,

  input  logic                                request_level,
  input  logic                                request_write,
  input  logic [15:0]                         request_addr,
  input  logic [31:0]                         request_wdata,
  output logic                                answer_level,
  output logic [31:0]                         answer_rdata,
  output logic                                answer_err,
  output logic                                core_alive,

  input  logic                                front_drained,
  input  logic                                back_empty,
  input  logic [LAYERS-1:0]                   order_drop,
  input  logic [LAYERS-1:0]                   cap_drop,
  input  logic                                seed_drop,
  input  logic                                window_drop,
  input  logic                                track_sent,

  output logic                                access_start,
  output logic                                access_write,
  output logic [5:0]                          access_row,
  output logic [2:0]                          access_word,
  output logic [31:0]                         access_wdata,
  input  logic                                access_done,
  input  logic [31:0]                         access_rdata,
  output logic                                table_written,

  output logic                                run,
  output logic [7:0]                          cluster_window,
  output logic [1:0]                          road_strips,
  output logic [POS_BITS-1:0]                 road_position,
  output logic [CUT_BITS-1:0]                 residual_cut,
  output logic [LAYERS-1:0][7:0]              velocity,
  output logic [LAYERS-1:0][TDC_BITS-1:0]     offset,
  output logic [LAYERS-1:0][RADIUS_BITS-1:0]  radius
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID = 32'h5250_4346;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_CLUSTER_WINDOW = 16'h0003;
  localparam logic [15:0] ADDR_ROAD_STRIPS    = 16'h0004;
  localparam logic [15:0] ADDR_ROAD_POSITION  = 16'h0005;
  localparam logic [15:0] ADDR_RESIDUAL_CUT   = 16'h0006;
  localparam logic [12:0] ADDR_VELOCITY       = 13'h0002;
  localparam logic [12:0] ADDR_OFFSET         = 13'h0003;
  localparam logic [12:0] ADDR_RADIUS         = 13'h0004;
  localparam logic [12:0] ADDR_ORDER_DROPS    = 13'h0006;
  localparam logic [12:0] ADDR_CAP_DROPS      = 13'h0007;
  localparam logic [15:0] ADDR_SEED_DROPS     = 16'h0040;
  localparam logic [15:0] ADDR_WINDOW_DROPS   = 16'h0041;
  localparam logic [15:0] ADDR_TRACKS         = 16'h0042;
  localparam logic [6:0]  ADDR_TABLE          = 7'h08;

  localparam logic [7:0]         DEFAULT_CLUSTER_WINDOW = 8'd5;
  localparam logic [1:0]         DEFAULT_ROAD_STRIPS    = 2'd1;
  localparam logic [POS_BITS-1:0] DEFAULT_ROAD_POSITION = 12'd64;
  localparam logic [CUT_BITS-1:0] DEFAULT_RESIDUAL_CUT  = 16'd32;
  localparam logic [7:0]         DEFAULT_VELOCITY       = 8'd64;

  localparam logic [LAYERS-1:0][RADIUS_BITS-1:0] DEFAULT_RADIUS = {
    12'sd320, 12'sd192, 12'sd64, -12'sd64, -12'sd192, -12'sd320
  };

  localparam int COUNTERS = 2 * LAYERS + 3;
  localparam int TRACKS   = COUNTERS - 1;

  // ---------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------

  logic request_sync;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // The cfg side sees the domain leave service at once on rst_n and
  // come back only after the core reset has been released.
  logic core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= core_running;
    end
  end

  // ---------------------------------------------------------------
  // Access state machine
  // ---------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE   = 3'b000,
    DECODE = 3'b001,
    TABLE  = 3'b010,
    ANSWER = 3'b011,
    LOOKUP = 3'b100
  } state_t;

  state_t      state;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  // Request fields are stable while request_level is up
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      write   <= request_write;
      address <= request_addr;
      wdata   <= request_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic                       drained;
  logic [COUNTERS-1:0][15:0]  counter;
  logic                       layer_valid;
  logic                       is_table;
  logic                       mapped;
  logic                       read_only;
  logic                       setting;
  logic [31:0]                read_value;
  logic [31:0]                read_value_q;
  logic [2:0]                 layer;

  assign drained     = ~run & front_drained & back_empty;
  assign layer       = address[2:0];
  assign layer_valid = layer < 3'(LAYERS);
  assign is_table    = address[15:9] == ADDR_TABLE;

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    setting    = 1'b0;
    read_value = '0;
    case (address)
      ADDR_ID: begin
        read_only  = 1'b1;
        read_value = BLOCK_ID;
      end
      ADDR_CONTROL: begin
        read_value = {31'd0, run};
      end
      ADDR_STATUS: begin
        read_only  = 1'b1;
        read_value = {30'd0, run, drained};
      end
      ADDR_CLUSTER_WINDOW: begin
        setting    = 1'b1;
        read_value = 32'(cluster_window);
      end
      ADDR_ROAD_STRIPS: begin
        setting    = 1'b1;
        read_value = 32'(road_strips);
      end
      ADDR_ROAD_POSITION: begin
        setting    = 1'b1;
        read_value = 32'(road_position);
      end
      ADDR_RESIDUAL_CUT: begin
        setting    = 1'b1;
        read_value = 32'(residual_cut);
      end
      ADDR_SEED_DROPS: begin
        read_only  = 1'b1;
        read_value = 32'(counter[2*LAYERS]);
      end
      ADDR_WINDOW_DROPS: begin
        read_only  = 1'b1;
        read_value = 32'(counter[2*LAYERS+1]);
      end
      ADDR_TRACKS: begin
        read_only  = 1'b1;
        read_value = 32'(counter[TRACKS]);
      end
      default: begin
        mapped = 1'b0;
        if (layer_valid) begin
          case (address[15:3])
            ADDR_VELOCITY: begin
              mapped     = 1'b1;
              setting    = 1'b1;
              read_value = 32'(velocity[layer]);
            end
            ADDR_OFFSET: begin
              mapped     = 1'b1;
              setting    = 1'b1;
              read_value = 32'(offset[layer]);
            end
            ADDR_RADIUS: begin
              mapped     = 1'b1;
              setting    = 1'b1;
              read_value = 32'(radius[layer]);
            end
            ADDR_ORDER_DROPS: begin
              mapped     = 1'b1;
              read_only  = 1'b1;
              read_value = 32'(counter[layer]);
            end
            ADDR_CAP_DROPS: begin
              mapped     = 1'b1;
              read_only  = 1'b1;
              read_value = 32'(counter[LAYERS + int'(layer)]);
            end
            default: begin
              mapped = 1'b0;
            end
          endcase
        end
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Outcome of the access
  // ---------------------------------------------------------------

  logic refused;
  logic table_go;
  logic register_write;

  always_comb begin
    refused = 1'b0;
    if (is_table) begin
      refused = ~drained;
    end else if (!mapped) begin
      refused = 1'b1;
    end else if (write && read_only) begin
      refused = 1'b1;
    end else if (write && setting) begin
      refused = ~drained;
    end
  end

  assign table_go       = (state == DECODE) & is_table & ~refused;
  assign register_write = (state == DECODE) & ~is_table & ~refused & write;

  assign access_start  = table_go;
  assign access_write  = write;
  assign access_row    = address[8:3];
  assign access_word   = address[2:0];
  assign access_wdata  = wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      answer_level  <= 1'b0;
      table_written <= 1'b0;
    end else begin
      table_written <= table_go & write;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= DECODE;
        end
        DECODE: begin
          if (table_go) begin
            state <= TABLE;
          end else begin
            answer_level <= 1'b1;
            state        <= ANSWER;
          end
        end
        TABLE: begin
          if (access_done) begin
            answer_level <= 1'b1;
            state        <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            answer_level <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          answer_level <= 1'b0;
          state        <= IDLE;
        end
      endcase
    end
  end

  // The read multiplexer gets a cycle of its own, since the address
  // decode and the refusal rules behind it missed the period after routing.
  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      read_value_q <= read_value;
    end
  end

  // The answer has no reset and holds until the next one, so that it
  // stays stable for the cfg side even when rst_n drops the level.
  always_ff @(posedge clk) begin
    if (state == DECODE && !table_go) begin
      answer_err   <= refused;
      answer_rdata <= (refused || write) ? '0 : read_value_q;
    end else if (state == TABLE && access_done) begin
      answer_err   <= 1'b0;
      answer_rdata <= write ? '0 : access_rdata;
    end
  end

  // ---------------------------------------------------------------
  // Control and settings
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      cluster_window <= DEFAULT_CLUSTER_WINDOW;
      road_strips    <= DEFAULT_ROAD_STRIPS;
      road_position  <= DEFAULT_ROAD_POSITION;
      residual_cut   <= DEFAULT_RESIDUAL_CUT;
      for (int index = 0; index < LAYERS; index++) begin
        velocity[index] <= DEFAULT_VELOCITY;
        offset[index]   <= '0;
      end
      radius <= DEFAULT_RADIUS;
    end else if (register_write) begin
      case (address)
        ADDR_CONTROL: begin
          run <= wdata[0];
        end
        ADDR_CLUSTER_WINDOW: begin
          cluster_window <= wdata[7:0];
        end
        ADDR_ROAD_STRIPS: begin
          road_strips <= wdata[1:0];
        end
        ADDR_ROAD_POSITION: begin
          road_position <= wdata[POS_BITS-1:0];
        end
        ADDR_RESIDUAL_CUT: begin
          residual_cut <= wdata[CUT_BITS-1:0];
        end
        default: begin
          case (address[15:3])
            ADDR_VELOCITY: begin
              velocity[layer] <= wdata[7:0];
            end
            ADDR_OFFSET: begin
              offset[layer] <= wdata[TDC_BITS-1:0];
            end
            ADDR_RADIUS: begin
              radius[layer] <= wdata[RADIUS_BITS-1:0];
            end
            default: begin
            end
          endcase
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------

  logic [COUNTERS-1:0] count_pulse;

  assign count_pulse[LAYERS-1:0]        = order_drop;
  assign count_pulse[2*LAYERS-1:LAYERS] = cap_drop;
  assign count_pulse[2*LAYERS]          = seed_drop;
  assign count_pulse[2*LAYERS+1]        = window_drop;
  assign count_pulse[TRACKS]            = track_sent;

  // TRACKS wraps, the drop counters saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_pulse[index] && (index == TRACKS || counter[index] != 16'hFFFF)) begin
          counter[index] <= counter[index] + 1'b1;
        end
      end
    end
  end

endmodule
