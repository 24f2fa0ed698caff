// Register model of the two-port 256x32 macro, for the proof of release 1.2 against 1.1
//
// Both releases get this model in place of the macro, so that the proof sees
// what the memory holds instead of comparing its pins in every cycle. It
// follows the kit's behavioural model for the pins that tieq_sram_tp256x32
// drives: port A writes under its bit mask, port B reads, and the read data
// holds between reads. The BIST pins, port A's read and port B's write are
// tied off by the wrapper and are left out.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] words [0:255];

  assign A_DOUT = '0;

  always_ff @(posedge A_CLK)
    if (A_MEN && A_WEN) words[A_ADDR] <= (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge B_CLK)
    if (B_MEN && B_REN) B_DOUT <= words[B_ADDR];

endmodule
