// ============================================================================
// rbs_tap.sv                     Test access port with MBIST register
// ============================================================================

module rbs_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST control and status
  output logic        bist_active,
  output logic        bist_start_toggle,
  input  logic [16:0] bist_done,
  input  logic [16:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h52B5_0001;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST        = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [34:0] dr_shift;
  logic [16:0] done_seen;
  logic [16:0] fail_seen;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = tap_state_t'(tms ? SELECT_DR        : RUN_TEST_IDLE);
      SELECT_DR:        state_next = tap_state_t'(tms ? SELECT_IR        : CAPTURE_DR);
      CAPTURE_DR:       state_next = tap_state_t'(tms ? EXIT1_DR         : SHIFT_DR);
      SHIFT_DR:         state_next = tap_state_t'(tms ? EXIT1_DR         : SHIFT_DR);
      EXIT1_DR:         state_next = tap_state_t'(tms ? UPDATE_DR        : PAUSE_DR);
      PAUSE_DR:         state_next = tap_state_t'(tms ? EXIT2_DR         : PAUSE_DR);
      EXIT2_DR:         state_next = tap_state_t'(tms ? UPDATE_DR        : SHIFT_DR);
      UPDATE_DR:        state_next = tap_state_t'(tms ? SELECT_DR        : RUN_TEST_IDLE);
      SELECT_IR:        state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = tap_state_t'(tms ? EXIT1_IR         : SHIFT_IR);
      SHIFT_IR:         state_next = tap_state_t'(tms ? EXIT1_IR         : SHIFT_IR);
      EXIT1_IR:         state_next = tap_state_t'(tms ? UPDATE_IR        : PAUSE_IR);
      PAUSE_IR:         state_next = tap_state_t'(tms ? EXIT2_IR         : PAUSE_IR);
      EXIT2_IR:         state_next = tap_state_t'(tms ? UPDATE_IR        : SHIFT_IR);
      UPDATE_IR:        state_next = tap_state_t'(tms ? SELECT_DR        : RUN_TEST_IDLE);
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift    <= '0;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  rbs_sync #(
    .WIDTH (34)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({bist_fail, bist_done}),
    .q     ({fail_seen, done_seen})
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:  dr_shift <= {3'd0, IDCODE_VALUE};
        MBIST:   dr_shift <= {fail_seen, done_seen, bist_active};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:  dr_shift <= {3'd0, tdi, dr_shift[31:1]};
        MBIST:   dr_shift <= {tdi, dr_shift[34:1]};
        default: dr_shift <= {34'd0, tdi};
      endcase
    end
  end

  // A run starts only when the active bit rises, which lets software poll
  // the status with the bit held at 1. A test reset, or Test-Logic-Reset
  // reached through TMS, stops a run.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_active       <= 1'b0;
      bist_start_toggle <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_active <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST)) begin
      bist_active <= dr_shift[0];
      if (dr_shift[0] && !bist_active) begin
        bist_start_toggle <= ~bist_start_toggle;
      end
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  // The release of rst_n is timed to the rising edge alone. At the falling
  // edge that follows, the TAP must still be in Test-Logic-Reset, so that
  // tdo takes 0, its reset value, whatever the release's delay. The flag
  // below only serves this check.
  logic in_reset_at_fall;

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      in_reset_at_fall <= 1'b1;
    end else begin
      in_reset_at_fall <= 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    if (rst_n && in_reset_at_fall) begin
      a_release_in_reset : assert (state == TEST_LOGIC_RESET);
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
