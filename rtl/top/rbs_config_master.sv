// ============================================================================
// rbs_config_master.sv           Core register access and lane windows
// ============================================================================

module rbs_config_master (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              bist_mode,

  // Request from the crossing
  input  logic              request,
  input  logic              request_write,
  input  logic [13:0]       request_address,
  input  logic [31:0]       request_write_data,
  output logic              answer,
  output logic              answer_error,
  output logic [31:0]       answer_read_data,

  // Lane configuration ports
  output logic [3:0]        cfg_req,
  output logic              cfg_we,
  output logic [10:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0]        cfg_err,
  input  logic [3:0][31:0]  cfg_rdata,

  // Top registers
  output logic [3:0][11:0]  gain,
  output logic              commit,
  output logic [3:0]        commit_page,
  input  logic [3:0]        lane_joined,
  input  logic [3:0]        lane_sof_error,
  input  logic              frame_running,
  input  logic [3:0]        beam_saturated
);

  localparam logic [11:0] GAIN_RESET = 12'd256;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LANE_WAIT
  } state_t;

  state_t      state;
  logic        held_clk;
  logic        write;
  logic [13:0] address;
  logic [31:0] write_data;
  logic [1:0]  lane;

  logic        is_lane;
  logic        is_commit;
  logic        is_corestat;
  logic        is_gain;
  logic [1:0]  gain_index;
  logic        gain_write;
  logic        is_satstat;
  logic        satstat_write;
  logic [3:0]  satstat;
  logic        lane_refused;

  logic        local_answer;
  logic        local_error;
  logic [31:0] local_read_data;

  // ==========================================================================
  // Held request
  // ==========================================================================

  rbs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      write      <= request_write;
      address    <= request_address;
      write_data <= request_write_data;
    end
  end

  assign lane        = address[12:11];
  assign is_lane     = address[13];
  assign is_commit   = (address == 14'h0002);
  assign is_corestat = (address == 14'h0003);
  assign is_gain     = (address[13:2] == 12'h001);
  assign gain_index  = address[1:0];
  assign is_satstat  = (address == 14'h0008);

  // Memories belong to the BIST engines while it runs.
  assign lane_refused = bist_mode && address[10];

  assign cfg_we    = write;
  assign cfg_addr  = address[10:0];
  assign cfg_wdata = write_data;

  // ==========================================================================
  // Local registers
  // ==========================================================================

  always_comb begin
    local_error     = 1'b0;
    local_read_data = '0;
    if (is_commit) begin
      local_error = !write || bist_mode;
    end else if (is_corestat) begin
      local_error     = write;
      local_read_data = {23'd0, frame_running, lane_sof_error, lane_joined};
    end else if (is_gain) begin
      local_read_data = {20'd0, gain[gain_index]};
    end else if (is_satstat) begin
      local_read_data = {28'd0, satstat};
    end else begin
      local_error = 1'b1;
    end
  end

  assign local_answer  = (state == EXECUTE) && !is_lane;
  assign gain_write    = local_answer && is_gain && write;
  assign satstat_write = local_answer && is_satstat && write;
  assign commit        = local_answer && is_commit && !local_error;
  assign commit_page   = write_data[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= {4{GAIN_RESET}};
    end else if (gain_write) begin
      gain[gain_index] <= write_data[11:0];
    end
  end

  // A flag that arrives with a clear of its own bit wins, so that no
  // saturation is lost between a read and the write that clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      satstat <= '0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        if (beam_saturated[beam]) begin
          satstat[beam] <= 1'b1;
        end else if (satstat_write && write_data[beam]) begin
          satstat[beam] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      cfg_req <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (is_lane && !lane_refused) begin
            cfg_req[lane] <= 1'b1;
            state         <= LANE_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        LANE_WAIT: begin
          if (cfg_ack[lane]) begin
            cfg_req <= '0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  always_comb begin
    answer           = 1'b0;
    answer_error     = 1'b0;
    answer_read_data = '0;
    if (state == EXECUTE) begin
      if (!is_lane) begin
        answer           = 1'b1;
        answer_error     = local_error;
        answer_read_data = local_error ? 32'd0 : local_read_data;
      end else if (lane_refused) begin
        answer       = 1'b1;
        answer_error = 1'b1;
      end
    end else if (state == LANE_WAIT) begin
      answer           = cfg_ack[lane];
      answer_error     = cfg_err[lane];
      answer_read_data = cfg_err[lane] ? 32'd0 : cfg_rdata[lane];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The flags of the previous cycle only serve the check below.
  logic [3:0] saturated_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_seen <= '0;
    end else begin
      saturated_seen <= beam_saturated;
    end
  end

  always @(posedge clk) begin
    for (int beam = 0; beam < 4; beam++) begin
      if (rst_n && saturated_seen[beam]) begin
        assert (satstat[beam])
          else $error("beam %0d: saturation lost from SATSTAT", beam);
      end
    end
  end

endmodule
