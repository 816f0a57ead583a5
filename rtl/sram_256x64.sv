// 256x64 single-port SRAM

module sram_256x64
(
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  pixel_mask,
  output logic [63:0] read_data
);

  // One mask bit a pixel: bit n joins the 8 mask pins of byte n beside the pin edge,
  // so that one net a pixel crosses the channel's mouth (release 1.3)
  logic [63:0] bit_mask;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      bit_mask[8 * n +: 8] = {8{pixel_mask[n]}};
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
