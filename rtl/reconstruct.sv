// Reconstruction and MB buffer writes

module reconstruct
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              rec_active,
  input  mb_record_t        rec_record,
  input  logic              rec_mb_buffer,
  input  logic [6:0]        pic_width_mbs,
  input  logic [5:0]        pic_height_mbs,
  output logic              rec_done,

  // Residual blocks from the inverse transform
  input  logic              res_valid,
  output logic              res_ready,
  input  logic [4:0]        res_block,
  input  logic [15:0][8:0]  res_data,

  // Prediction from the interpolator
  input  logic              interp_done,
  input  logic              pred_wr_en,
  input  logic [5:0]        pred_wr_addr,
  input  logic [63:0]       pred_wr_data,
  input  logic [63:0]       pred_wr_mask,

  // Intra predictor
  output logic              intra_start,
  output logic              avail_left,
  output logic              avail_above,
  output logic              avail_above_right,
  output logic              avail_above_left,
  output logic [15:0][7:0]  ctx_above_luma,
  output logic [3:0][7:0]   ctx_above_right_luma,
  output logic [7:0]        ctx_above_left_luma,
  output logic [15:0][7:0]  ctx_left_luma,
  output logic [7:0][7:0]   ctx_above_cb,
  output logic [7:0][7:0]   ctx_above_cr,
  output logic [7:0]        ctx_above_left_cb,
  output logic [7:0]        ctx_above_left_cr,
  output logic [7:0][7:0]   ctx_left_cb,
  output logic [7:0][7:0]   ctx_left_cr,
  output logic              ires_valid,
  input  logic              ires_ready,
  output logic [4:0]        ires_block,
  output logic [15:0][8:0]  ires_data,
  input  logic              irec_valid,
  output logic              irec_ready,
  input  logic [4:0]        irec_block,
  input  logic [15:0][7:0]  irec_data,

  // MB buffer port of the reconstruction stage, steered to buffer rec_mb_buffer
  output logic              mbr_en,
  output logic              mbr_we,
  output logic [5:0]        mbr_addr,
  output logic [63:0]       mbr_wdata,
  output logic [63:0]       mbr_wmask,
  input  logic [63:0]       mb_buffer0_rdata,
  input  logic [63:0]       mb_buffer1_rdata,

  // Unfiltered above-row buffers
  output logic              above_luma_en,
  output logic              above_luma_we,
  output logic [7:0]        above_luma_addr,
  output logic [63:0]       above_luma_wdata,
  input  logic [63:0]       above_luma_rdata,
  output logic              above_chroma_en,
  output logic              above_chroma_we,
  output logic [7:0]        above_chroma_addr,
  output logic [63:0]       above_chroma_wdata,
  input  logic [63:0]       above_chroma_rdata
);

endmodule
