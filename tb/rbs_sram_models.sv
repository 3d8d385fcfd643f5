// ============================================================================
// rbs_sram_models.sv             SRAM simulation models with a read fault
// ============================================================================
//
// Sign-off simulates each SRAM of the top with these models in place of the
// kit's top-level wrappers. Each model passes every pin to the kit's own
// behavioural core (SRAM_1P_behavioral_bm_bist, SRAM_2P_behavioral_bm_bist),
// as the kit's wrapper does under FUNCTIONAL, so that with no fault set it
// behaves as the kit's model.
//
// A bench sets rbs_sram_fault::stuck_read to make read data bit 5 stuck at 1
// on every port of every macro of a type, as a memory with a stuck read
// latch would give. March C- reads both data polarities, so BIST must then
// report every macro of that type as failing and no other. The bits are
//   0  bank memories          RM_IHPSG13_2P_512x32_c2_bm_bist (macros 0 to 7)
//   1  slot map               RM_IHPSG13_2P_256x32_c2_bm_bist (macro 8)
//   2  coefficient memories   RM_IHPSG13_1P_256x64_c2_bm_bist (macros 9 to 12)
//   3  sine memories          RM_IHPSG13_1P_256x32_c2_bm_bist (macros 13 to 16)

package rbs_sram_fault;
  bit [3:0] stuck_read = 4'b0000;
  localparam int STUCK_BIT = 5;
endpackage

// Bank memory
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [8:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [8:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire B_CLK,
  input  wire B_MEN,
  input  wire B_WEN,
  input  wire B_REN,
  input  wire [8:0] B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire B_BIST_CLK,
  input  wire B_BIST_EN,
  input  wire B_BIST_MEN,
  input  wire B_BIST_WEN,
  input  wire B_BIST_REN,
  input  wire [8:0] B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] A_DOUT_CELL;
  wire [31:0] B_DOUT_CELL;

  assign A_DOUT = A_DOUT_CELL
                | (32'(rbs_sram_fault::stuck_read[0]) << rbs_sram_fault::STUCK_BIT);
  assign B_DOUT = B_DOUT_CELL
                | (32'(rbs_sram_fault::stuck_read[0]) << rbs_sram_fault::STUCK_BIT);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT_CELL),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(B_DOUT_CELL),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

endmodule

// Slot map
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [7:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [7:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire B_CLK,
  input  wire B_MEN,
  input  wire B_WEN,
  input  wire B_REN,
  input  wire [7:0] B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire B_BIST_CLK,
  input  wire B_BIST_EN,
  input  wire B_BIST_MEN,
  input  wire B_BIST_WEN,
  input  wire B_BIST_REN,
  input  wire [7:0] B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] A_DOUT_CELL;
  wire [31:0] B_DOUT_CELL;

  assign A_DOUT = A_DOUT_CELL
                | (32'(rbs_sram_fault::stuck_read[1]) << rbs_sram_fault::STUCK_BIT);
  assign B_DOUT = B_DOUT_CELL
                | (32'(rbs_sram_fault::stuck_read[1]) << rbs_sram_fault::STUCK_BIT);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT_CELL),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(B_DOUT_CELL),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

endmodule

// Coefficient memory
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [7:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [7:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] A_DOUT_CELL;

  assign A_DOUT = A_DOUT_CELL
                | (64'(rbs_sram_fault::stuck_read[2]) << rbs_sram_fault::STUCK_BIT);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT_CELL),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule

// Sine memory
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [7:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [7:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] A_DOUT_CELL;

  assign A_DOUT = A_DOUT_CELL
                | (32'(rbs_sram_fault::stuck_read[3]) << rbs_sram_fault::STUCK_BIT);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT_CELL),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule
