// ============================================================================
// sram_macro_box.sv - SRAM macro pins as the formal miters see them
// ============================================================================

// The address and data pins count only when the macro is enabled, and the
// write data only with a write, so each pin is masked before it leaves the
// unit. The read data comes back as a free input.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_pins u_pins (
    .enable  (A_MEN),
    .write   (A_MEN & A_WEN),
    .read    (A_MEN & A_REN),
    .address (A_MEN ? A_ADDR : 9'd0),
    .data    ((A_MEN & A_WEN) ? A_DIN : 32'd0),
    .mask    ((A_MEN & A_WEN) ? A_BM : 32'd0),
    .dout    (A_DOUT)
  );

endmodule

(* blackbox *)
module sram_pins (
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  output logic [31:0] dout
);
endmodule
