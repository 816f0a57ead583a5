// Deblocking filter and output tiles

module deblocking_filter
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              dbk_active,
  input  logic [1:0]        dbk_kind,
  input  logic [6:0]        dbk_x,
  input  logic [5:0]        dbk_y,
  input  logic              dbk_mb_buffer,
  input  mb_record_t        dbk_record,
  input  logic [6:0]        pic_width_mbs,
  input  logic [5:0]        pic_height_mbs,
  output logic              dbk_done,

  // MB buffer port of the deblocking stage, steered to buffer dbk_mb_buffer
  output logic              mbd_en,
  output logic              mbd_we,
  output logic [5:0]        mbd_addr,
  output logic [63:0]       mbd_wdata,
  output logic [63:0]       mbd_wmask,
  input  logic [63:0]       mb_buffer0_rdata,
  input  logic [63:0]       mb_buffer1_rdata,

  // Line buffers
  output logic [5:0]        line_en,
  output logic [5:0]        line_we,
  output logic [5:0][7:0]   line_addr,
  output logic [5:0][63:0]  line_wdata,
  input  logic [5:0][63:0]  line_rdata,

  // Tile beats to the pixel output
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [63:0]       tile_data,
  output logic              tile_last,
  output logic              tile_first
);

endmodule
