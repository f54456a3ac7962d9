// 256 x 32 single-port SRAM wrapper
module sram_256x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  // The memory is kept idle in the test modes, so scan never reaches it
  logic memory_enable;
  logic write_enable;
  logic read_enable;

  assign memory_enable = enable & ~test_mode;
  assign write_enable = enable & write & ~test_mode;
  assign read_enable = enable & ~write & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
