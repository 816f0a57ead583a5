// Pixel stream output

module pixel_output
(
  input  logic              clk,
  input  logic              rst_n,

  // Tile beats from the deblocking filter
  input  logic              tile_valid,
  output logic              tile_ready,
  input  logic [63:0]       tile_data,
  input  logic              tile_last,
  input  logic              tile_first,
  output logic              out_empty,

  // Pixel stream
  output logic [63:0]       pix_tdata,
  output logic              pix_tvalid,
  output logic              pix_tlast,
  output logic              pix_tuser,
  input  logic              pix_tready
);

endmodule
