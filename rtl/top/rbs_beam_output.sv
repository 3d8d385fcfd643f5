// ============================================================================
// rbs_beam_output.sv             Crossbar select, gain and output register
// ============================================================================

module rbs_beam_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  // Map byte and its position
  input  logic             map_enable,
  input  logic [1:0]       map_lane,
  input  logic             map_valid,
  input  logic             map_sof,
  input  logic             map_page_valid,
  input  logic [3:0]       map_in_frame,
  input  logic [3:0]       map_bank,

  // Bank read registers
  input  logic [7:0][31:0] bank_data,

  input  logic [11:0]      gain,

  output logic [9:0]       out_i,
  output logic [9:0]       out_q,
  output logic             out_valid,
  output logic             out_sof,
  output logic             out_saturated
);

  localparam int PRODUCT_WIDTH = 28;
  localparam int PARTIAL_WIDTH = 22;

  logic [6:4]                      stage_valid;
  logic [6:4]                      stage_sof;
  logic [6:4]                      stage_enable;
  logic [6:4][2:0]                 stage_bank;

  logic                            cross_valid;
  logic                            cross_sof;
  logic [31:0]                     cross_data;

  logic                            product_valid;
  logic                            product_sof;
  logic signed [PARTIAL_WIDTH-1:0] high_i;
  logic signed [PARTIAL_WIDTH-1:0] low_i;
  logic signed [PARTIAL_WIDTH-1:0] high_q;
  logic signed [PARTIAL_WIDTH-1:0] low_q;

  // ==========================================================================
  // Source selection
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_sof    <= '0;
      stage_enable <= '0;
      stage_bank   <= '0;
    end else begin
      stage_valid[4]  <= map_valid;
      stage_sof[4]    <= map_sof;
      stage_enable[4] <= map_valid && map_page_valid && map_enable && map_in_frame[map_lane];
      stage_bank[4]   <= {map_lane, map_bank[map_lane]};

      stage_valid[6:5]  <= stage_valid[5:4];
      stage_sof[6:5]    <= stage_sof[5:4];
      stage_enable[6:5] <= stage_enable[5:4];
      stage_bank[6:5]   <= stage_bank[5:4];
    end
  end

  // ==========================================================================
  // Crossbar stage
  // ==========================================================================

  // This register sits at the head of the beam's channel. The path into it
  // carries the bank data across the block and has the whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_sof   <= 1'b0;
    end else begin
      cross_valid <= stage_valid[6];
      cross_sof   <= stage_sof[6];
    end
  end

  always_ff @(posedge clk) begin
    cross_data <= stage_enable[6] ? bank_data[stage_bank[6]] : 32'd0;
  end

  // ==========================================================================
  // Gain
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_sof   <= 1'b0;
    end else begin
      product_valid <= cross_valid;
      product_sof   <= cross_sof;
    end
  end

  // The 16 by 12 product is split on the gain into two 16 by 6 products,
  // which are added in the output stage, because the whole multiplier and
  // its wire from the gain register do not fit one cycle.
  always_ff @(posedge clk) begin
    high_i <= PARTIAL_WIDTH'($signed(cross_data[31:16]) * $signed({1'b0, gain[11:6]}));
    low_i  <= PARTIAL_WIDTH'($signed(cross_data[31:16]) * $signed({1'b0, gain[5:0]}));
    high_q <= PARTIAL_WIDTH'($signed(cross_data[15:0])  * $signed({1'b0, gain[11:6]}));
    low_q  <= PARTIAL_WIDTH'($signed(cross_data[15:0])  * $signed({1'b0, gain[5:0]}));
  end

  // ==========================================================================
  // Rounding, saturation and output register
  // ==========================================================================

  function automatic logic signed [PRODUCT_WIDTH-14:0] round_product(logic signed [PARTIAL_WIDTH-1:0] high,
                                                                     logic signed [PARTIAL_WIDTH-1:0] low);
    logic signed [PRODUCT_WIDTH-1:0] product;
    product = (PRODUCT_WIDTH'(high) <<< 6) + PRODUCT_WIDTH'(low);
    return (PRODUCT_WIDTH-13)'((product + PRODUCT_WIDTH'(4096)) >>> 13);
  endfunction

  function automatic logic [9:0] round_saturate(logic signed [PARTIAL_WIDTH-1:0] high,
                                                 logic signed [PARTIAL_WIDTH-1:0] low);
    logic signed [PRODUCT_WIDTH-14:0] shifted;
    shifted = round_product(high, low);
    if (shifted > 511) begin
      return 10'sd511;
    end else if (shifted < -512) begin
      return -10'sd512;
    end else begin
      return shifted[9:0];
    end
  endfunction

  function automatic logic clamped(logic signed [PARTIAL_WIDTH-1:0] high,
                                   logic signed [PARTIAL_WIDTH-1:0] low);
    logic signed [PRODUCT_WIDTH-14:0] shifted;
    shifted = round_product(high, low);
    return (shifted > 511) || (shifted < -512);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_sof       <= 1'b0;
      out_i         <= '0;
      out_q         <= '0;
      out_saturated <= 1'b0;
    end else if (product_valid && !bist_mode) begin
      out_valid     <= 1'b1;
      out_sof       <= product_sof;
      out_i         <= round_saturate(high_i, low_i);
      out_q         <= round_saturate(high_q, low_q);
      out_saturated <= clamped(high_i, low_i) || clamped(high_q, low_q);
    end else begin
      out_valid     <= 1'b0;
      out_sof       <= 1'b0;
      out_i         <= '0;
      out_q         <= '0;
      out_saturated <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (out_valid || !out_saturated)
        else $error("saturation flag without a valid sample");
    end
  end

endmodule
