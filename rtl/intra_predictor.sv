// Intra prediction with reconstruction add and clip

module intra_predictor
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // MB start, with the record and the neighbor context held until the next intra_start
  input  logic              intra_start,
  input  mb_record_t        rec_record,
  input  logic              avail_left,
  input  logic              avail_above,
  input  logic              avail_above_right,
  input  logic              avail_above_left,
  input  logic [15:0][7:0]  ctx_above_luma,
  input  logic [3:0][7:0]   ctx_above_right_luma,
  input  logic [7:0]        ctx_above_left_luma,
  input  logic [15:0][7:0]  ctx_left_luma,
  input  logic [7:0][7:0]   ctx_above_cb,
  input  logic [7:0][7:0]   ctx_above_cr,
  input  logic [7:0]        ctx_above_left_cb,
  input  logic [7:0]        ctx_above_left_cr,
  input  logic [7:0][7:0]   ctx_left_cb,
  input  logic [7:0][7:0]   ctx_left_cr,

  // Residual blocks 0 to 23 in order
  input  logic              ires_valid,
  output logic              ires_ready,
  input  logic [4:0]        ires_block,
  input  logic [15:0][8:0]  ires_data,

  // Reconstructed blocks, pixel (r, c) at index 4r+c
  output logic              irec_valid,
  input  logic              irec_ready,
  output logic [4:0]        irec_block,
  output logic [15:0][7:0]  irec_data
);

endmodule
