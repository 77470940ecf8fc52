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
    LOOKUP = 3'b100,
    SELECT = 3'b101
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

  // The address is decoded into flags and a one-hot source in LOOKUP, and
  // the selected register is read in SELECT, since the decode and the
  // multiplexer over registers spread across the die missed setup in one
  // cycle after routing (read_value_q at +0.082 ns, and answer_rdata behind
  // the refusal rules, in the rebuilds of release 1.2).
  localparam int FIXED   = 10;
  localparam int SOURCES = FIXED + 5 * LAYERS;

  logic                       drained;
  logic [COUNTERS-1:0][15:0]  counter;
  logic                       layer_valid;
  logic                       is_table;
  logic                       mapped;
  logic                       read_only;
  logic                       setting;
  logic                       is_table_q;
  logic                       mapped_q;
  logic                       read_only_q;
  logic                       setting_q;
  logic [SOURCES-1:0]         source;
  logic [SOURCES-1:0]         source_q;
  logic [31:0]                source_value [SOURCES];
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
    source     = '0;
    case (address)
      ADDR_ID: begin
        read_only = 1'b1;
        source[0] = 1'b1;
      end
      ADDR_CONTROL: begin
        source[1] = 1'b1;
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        source[2] = 1'b1;
      end
      ADDR_CLUSTER_WINDOW: begin
        setting   = 1'b1;
        source[3] = 1'b1;
      end
      ADDR_ROAD_STRIPS: begin
        setting   = 1'b1;
        source[4] = 1'b1;
      end
      ADDR_ROAD_POSITION: begin
        setting   = 1'b1;
        source[5] = 1'b1;
      end
      ADDR_RESIDUAL_CUT: begin
        setting   = 1'b1;
        source[6] = 1'b1;
      end
      ADDR_SEED_DROPS: begin
        read_only = 1'b1;
        source[7] = 1'b1;
      end
      ADDR_WINDOW_DROPS: begin
        read_only = 1'b1;
        source[8] = 1'b1;
      end
      ADDR_TRACKS: begin
        read_only = 1'b1;
        source[9] = 1'b1;
      end
      default: begin
        mapped = 1'b0;
        if (layer_valid) begin
          case (address[15:3])
            ADDR_VELOCITY: begin
              mapped                = 1'b1;
              setting               = 1'b1;
              source[FIXED + layer] = 1'b1;
            end
            ADDR_OFFSET: begin
              mapped                         = 1'b1;
              setting                        = 1'b1;
              source[FIXED + LAYERS + layer] = 1'b1;
            end
            ADDR_RADIUS: begin
              mapped                             = 1'b1;
              setting                            = 1'b1;
              source[FIXED + 2 * LAYERS + layer] = 1'b1;
            end
            ADDR_ORDER_DROPS: begin
              mapped                             = 1'b1;
              read_only                          = 1'b1;
              source[FIXED + 3 * LAYERS + layer] = 1'b1;
            end
            ADDR_CAP_DROPS: begin
              mapped                             = 1'b1;
              read_only                          = 1'b1;
              source[FIXED + 4 * LAYERS + layer] = 1'b1;
            end
            default: begin
              mapped = 1'b0;
            end
          endcase
        end
      end
    endcase
  end

  always_comb begin
    source_value[0] = BLOCK_ID;
    source_value[1] = {31'd0, run};
    source_value[2] = {30'd0, run, drained};
    source_value[3] = 32'(cluster_window);
    source_value[4] = 32'(road_strips);
    source_value[5] = 32'(road_position);
    source_value[6] = 32'(residual_cut);
    source_value[7] = 32'(counter[2*LAYERS]);
    source_value[8] = 32'(counter[2*LAYERS+1]);
    source_value[9] = 32'(counter[TRACKS]);
    for (int index = 0; index < LAYERS; index++) begin
      source_value[FIXED + index]              = 32'(velocity[index]);
      source_value[FIXED + LAYERS + index]     = 32'(offset[index]);
      source_value[FIXED + 2 * LAYERS + index] = 32'(radius[index]);
      source_value[FIXED + 3 * LAYERS + index] = 32'(counter[index]);
      source_value[FIXED + 4 * LAYERS + index] = 32'(counter[LAYERS + index]);
    end
    read_value = '0;
    for (int index = 0; index < SOURCES; index++) begin
      read_value = read_value | (source_value[index] & {32{source_q[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      is_table_q  <= is_table;
      mapped_q    <= mapped;
      read_only_q <= read_only;
      setting_q   <= setting;
      source_q    <= source;
    end
  end

  // ---------------------------------------------------------------
  // Outcome of the access
  // ---------------------------------------------------------------

  logic refused;
  logic table_go;
  logic register_write;

  always_comb begin
    refused = 1'b0;
    if (is_table_q) begin
      refused = ~drained;
    end else if (!mapped_q) begin
      refused = 1'b1;
    end else if (write && read_only_q) begin
      refused = 1'b1;
    end else if (write && setting_q) begin
      refused = ~drained;
    end
  end

  assign table_go       = (state == DECODE) & is_table_q & ~refused;
  assign register_write = (state == DECODE) & ~is_table_q & ~refused & write;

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
          state <= SELECT;
        end
        SELECT: begin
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

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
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
