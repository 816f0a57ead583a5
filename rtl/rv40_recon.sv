// RV40 reconstruction block

module rv40_recon
  import rv40_pkg::*;
#(
  parameter int INTERP_LANES = 4
)
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Syntax stream
  input  logic [63:0] syn_tdata,
  input  logic        syn_tvalid,
  input  logic        syn_tlast,
  output logic        syn_tready,

  // Reference stream
  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tlast,
  output logic        ref_tready,

  // Pixel stream
  output logic [63:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  output logic        pix_tuser,
  input  logic        pix_tready,

  // APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // Crossing between the APB registers and the sequencer
  logic        cfg_req;
  logic [6:0]  cfg_width_mbs;
  logic [5:0]  cfg_height_mbs;
  logic        cfg_ack;
  logic        status_req;
  logic        status_ack;
  logic        status_picture_done;
  logic        status_size_error;
  logic        status_syntax_error;
  logic        status_reference_error;
  logic [12:0] status_mb_count;
  logic [12:0] status_error_mb;

  // Picture and step control
  logic        picture_start;
  logic        picture_active;
  logic [6:0]  pic_width_mbs;
  logic [5:0]  pic_height_mbs;
  logic        step_start;
  logic        syn_active;
  logic        syn_bank;
  logic        syn_done;
  mb_record_t  syn_record;
  logic        syn_error;
  logic        rec_active;
  mb_record_t  rec_record;
  logic        rec_coef_bank;
  logic        rec_mb_buffer;
  logic        rec_done;
  logic        ref_error;
  logic        dbk_active;
  logic [1:0]  dbk_kind;
  logic [6:0]  dbk_x;
  logic [5:0]  dbk_y;
  logic        dbk_mb_buffer;
  mb_record_t  dbk_record;
  logic        dbk_done;
  logic        out_empty;

  // Coefficient banks
  logic        coef_wr_en;
  logic [7:0]  coef_wr_addr;
  logic [31:0] coef_wr_data;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [31:0] coef_bank0_rdata;
  logic [31:0] coef_bank1_rdata;

  // Reference store
  logic [9:0]       ref_write_pointer;
  logic             ref_mb_end_valid;
  logic [9:0]       ref_mb_end_pointer;
  logic             ref_mb_end_pop;
  logic [9:0]       ref_release_pointer;
  logic             ref_read_request;
  logic [8:0]       ref_read_address;
  logic [1:0]       ref_bank_enable;
  logic [1:0]       ref_bank_write;
  logic [1:0][7:0]  ref_bank_address;
  logic [63:0]      ref_bank_write_data;
  logic [63:0]      ref_bank0_rdata;
  logic [63:0]      ref_bank1_rdata;

  // Reconstruction stage
  logic              res_valid;
  logic              res_ready;
  logic [4:0]        res_block;
  logic [15:0][8:0]  res_data;
  logic              interp_done;
  logic              pred_wr_en;
  logic [5:0]        pred_wr_addr;
  logic [63:0]       pred_wr_data;
  logic [7:0]        pred_wr_mask;
  logic              intra_start;
  logic              avail_left;
  logic              avail_above;
  logic              avail_above_right;
  logic              avail_above_left;
  logic [15:0][7:0]  ctx_above_luma;
  logic [3:0][7:0]   ctx_above_right_luma;
  logic [7:0]        ctx_above_left_luma;
  logic [15:0][7:0]  ctx_left_luma;
  logic [7:0][7:0]   ctx_above_cb;
  logic [7:0][7:0]   ctx_above_cr;
  logic [3:0][7:0]   ctx_above_right_cb;
  logic [3:0][7:0]   ctx_above_right_cr;
  logic [7:0]        ctx_above_left_cb;
  logic [7:0]        ctx_above_left_cr;
  logic [7:0][7:0]   ctx_left_cb;
  logic [7:0][7:0]   ctx_left_cr;
  logic              ires_valid;
  logic              ires_ready;
  logic [4:0]        ires_block;
  logic [15:0][8:0]  ires_data;
  logic              irec_valid;
  logic              irec_ready;
  logic [4:0]        irec_block;
  logic [15:0][7:0]  irec_data;

  // MB buffers, one port from each stage
  logic        mbr_en;
  logic        mbr_we;
  logic [5:0]  mbr_addr;
  logic [63:0] mbr_wdata;
  logic [7:0]  mbr_wmask;
  logic        mbd_en;
  logic        mbd_we;
  logic [5:0]  mbd_addr;
  logic [63:0] mbd_wdata;
  logic [7:0]  mbd_wmask;
  logic [63:0] mb_buffer0_rdata;
  logic [63:0] mb_buffer1_rdata;

  // Above-row buffers
  logic        above_luma_en;
  logic        above_luma_we;
  logic [7:0]  above_luma_addr;
  logic [63:0] above_luma_wdata;
  logic [63:0] above_luma_rdata;
  logic        above_chroma_en;
  logic        above_chroma_we;
  logic [7:0]  above_chroma_addr;
  logic [63:0] above_chroma_wdata;
  logic [63:0] above_chroma_rdata;

  // Line buffers
  logic [5:0]        line_en;
  logic [5:0]        line_we;
  logic [5:0][7:0]   line_addr;
  logic [2:0][63:0]  line_wdata;
  logic [2:0][7:0]   line_wmask;
  logic [5:0][63:0]  line_rdata;

  // Tile beats
  logic        tile_valid;
  logic        tile_ready;
  logic [63:0] tile_data;
  logic        tile_last;
  logic        tile_first;

  // Units
  apb_registers u_apb_registers (
    .apb_pclk               (apb_pclk),
    .apb_rst_n              (apb_rst_n),
    .scan_en                (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .core_rst_n             (core_rst_n),
    .cfg_req                (cfg_req),
    .cfg_width_mbs          (cfg_width_mbs),
    .cfg_height_mbs         (cfg_height_mbs),
    .cfg_ack                (cfg_ack),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_picture_done    (status_picture_done),
    .status_size_error      (status_size_error),
    .status_syntax_error    (status_syntax_error),
    .status_reference_error (status_reference_error),
    .status_mb_count        (status_mb_count),
    .status_error_mb        (status_error_mb)
  );

  mb_sequencer u_mb_sequencer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .apb_rst_n              (apb_rst_n),
    .cfg_req                (cfg_req),
    .cfg_width_mbs          (cfg_width_mbs),
    .cfg_height_mbs         (cfg_height_mbs),
    .cfg_ack                (cfg_ack),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_picture_done    (status_picture_done),
    .status_size_error      (status_size_error),
    .status_syntax_error    (status_syntax_error),
    .status_reference_error (status_reference_error),
    .status_mb_count        (status_mb_count),
    .status_error_mb        (status_error_mb),
    .picture_start          (picture_start),
    .picture_active         (picture_active),
    .pic_width_mbs          (pic_width_mbs),
    .pic_height_mbs         (pic_height_mbs),
    .step_start             (step_start),
    .syn_active             (syn_active),
    .syn_bank               (syn_bank),
    .syn_done               (syn_done),
    .syn_record             (syn_record),
    .syn_error              (syn_error),
    .rec_active             (rec_active),
    .rec_record             (rec_record),
    .rec_coef_bank          (rec_coef_bank),
    .rec_mb_buffer          (rec_mb_buffer),
    .rec_done               (rec_done),
    .ref_error              (ref_error),
    .dbk_active             (dbk_active),
    .dbk_kind               (dbk_kind),
    .dbk_x                  (dbk_x),
    .dbk_y                  (dbk_y),
    .dbk_mb_buffer          (dbk_mb_buffer),
    .dbk_record             (dbk_record),
    .dbk_done               (dbk_done),
    .out_empty              (out_empty)
  );

  syntax_input u_syntax_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .syn_tdata     (syn_tdata),
    .syn_tvalid    (syn_tvalid),
    .syn_tlast     (syn_tlast),
    .syn_tready    (syn_tready),
    .picture_start (picture_start),
    .step_start    (step_start),
    .syn_active    (syn_active),
    .syn_bank      (syn_bank),
    .syn_done      (syn_done),
    .syn_record    (syn_record),
    .syn_error     (syn_error),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data)
  );

  reference_input u_reference_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ref_tdata           (ref_tdata),
    .ref_tvalid          (ref_tvalid),
    .ref_tlast           (ref_tlast),
    .ref_tready          (ref_tready),
    .picture_active      (picture_active),
    .ref_write_pointer   (ref_write_pointer),
    .ref_mb_end_valid    (ref_mb_end_valid),
    .ref_mb_end_pointer  (ref_mb_end_pointer),
    .ref_mb_end_pop      (ref_mb_end_pop),
    .ref_release_pointer (ref_release_pointer),
    .ref_read_request    (ref_read_request),
    .ref_read_address    (ref_read_address),
    .ref_bank_enable     (ref_bank_enable),
    .ref_bank_write      (ref_bank_write),
    .ref_bank_address    (ref_bank_address),
    .ref_bank_write_data (ref_bank_write_data)
  );

  inverse_transform u_inverse_transform (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .step_start       (step_start),
    .rec_active       (rec_active),
    .rec_record       (rec_record),
    .rec_coef_bank    (rec_coef_bank),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .coef_bank0_rdata (coef_bank0_rdata),
    .coef_bank1_rdata (coef_bank1_rdata),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_block        (res_block),
    .res_data         (res_data)
  );

  interpolator #(
    .INTERP_LANES (INTERP_LANES)
  ) u_interpolator (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .picture_start       (picture_start),
    .step_start          (step_start),
    .rec_active          (rec_active),
    .rec_record          (rec_record),
    .interp_done         (interp_done),
    .ref_error           (ref_error),
    .ref_write_pointer   (ref_write_pointer),
    .ref_mb_end_valid    (ref_mb_end_valid),
    .ref_mb_end_pointer  (ref_mb_end_pointer),
    .ref_mb_end_pop      (ref_mb_end_pop),
    .ref_release_pointer (ref_release_pointer),
    .ref_read_request    (ref_read_request),
    .ref_read_address    (ref_read_address),
    .ref_bank0_rdata     (ref_bank0_rdata),
    .ref_bank1_rdata     (ref_bank1_rdata),
    .pred_wr_en          (pred_wr_en),
    .pred_wr_addr        (pred_wr_addr),
    .pred_wr_data        (pred_wr_data),
    .pred_wr_mask        (pred_wr_mask)
  );

  intra_predictor u_intra_predictor (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .intra_start          (intra_start),
    .rec_record           (rec_record),
    .avail_left           (avail_left),
    .avail_above          (avail_above),
    .avail_above_right    (avail_above_right),
    .avail_above_left     (avail_above_left),
    .ctx_above_luma       (ctx_above_luma),
    .ctx_above_right_luma (ctx_above_right_luma),
    .ctx_above_left_luma  (ctx_above_left_luma),
    .ctx_left_luma        (ctx_left_luma),
    .ctx_above_cb         (ctx_above_cb),
    .ctx_above_cr         (ctx_above_cr),
    .ctx_above_right_cb   (ctx_above_right_cb),
    .ctx_above_right_cr   (ctx_above_right_cr),
    .ctx_above_left_cb    (ctx_above_left_cb),
    .ctx_above_left_cr    (ctx_above_left_cr),
    .ctx_left_cb          (ctx_left_cb),
    .ctx_left_cr          (ctx_left_cr),
    .ires_valid           (ires_valid),
    .ires_ready           (ires_ready),
    .ires_block           (ires_block),
    .ires_data            (ires_data),
    .irec_valid           (irec_valid),
    .irec_ready           (irec_ready),
    .irec_block           (irec_block),
    .irec_data            (irec_data)
  );

  reconstruct u_reconstruct (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .picture_start        (picture_start),
    .step_start           (step_start),
    .rec_active           (rec_active),
    .rec_record           (rec_record),
    .rec_mb_buffer        (rec_mb_buffer),
    .pic_width_mbs        (pic_width_mbs),
    .pic_height_mbs       (pic_height_mbs),
    .rec_done             (rec_done),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_block            (res_block),
    .res_data             (res_data),
    .interp_done          (interp_done),
    .pred_wr_en           (pred_wr_en),
    .pred_wr_addr         (pred_wr_addr),
    .pred_wr_data         (pred_wr_data),
    .pred_wr_mask         (pred_wr_mask),
    .intra_start          (intra_start),
    .avail_left           (avail_left),
    .avail_above          (avail_above),
    .avail_above_right    (avail_above_right),
    .avail_above_left     (avail_above_left),
    .ctx_above_luma       (ctx_above_luma),
    .ctx_above_right_luma (ctx_above_right_luma),
    .ctx_above_left_luma  (ctx_above_left_luma),
    .ctx_left_luma        (ctx_left_luma),
    .ctx_above_cb         (ctx_above_cb),
    .ctx_above_cr         (ctx_above_cr),
    .ctx_above_right_cb   (ctx_above_right_cb),
    .ctx_above_right_cr   (ctx_above_right_cr),
    .ctx_above_left_cb    (ctx_above_left_cb),
    .ctx_above_left_cr    (ctx_above_left_cr),
    .ctx_left_cb          (ctx_left_cb),
    .ctx_left_cr          (ctx_left_cr),
    .ires_valid           (ires_valid),
    .ires_ready           (ires_ready),
    .ires_block           (ires_block),
    .ires_data            (ires_data),
    .irec_valid           (irec_valid),
    .irec_ready           (irec_ready),
    .irec_block           (irec_block),
    .irec_data            (irec_data),
    .mbr_en               (mbr_en),
    .mbr_we               (mbr_we),
    .mbr_addr             (mbr_addr),
    .mbr_wdata            (mbr_wdata),
    .mbr_wmask            (mbr_wmask),
    .mb_buffer0_rdata     (mb_buffer0_rdata),
    .mb_buffer1_rdata     (mb_buffer1_rdata),
    .above_luma_en        (above_luma_en),
    .above_luma_we        (above_luma_we),
    .above_luma_addr      (above_luma_addr),
    .above_luma_wdata     (above_luma_wdata),
    .above_luma_rdata     (above_luma_rdata),
    .above_chroma_en      (above_chroma_en),
    .above_chroma_we      (above_chroma_we),
    .above_chroma_addr    (above_chroma_addr),
    .above_chroma_wdata   (above_chroma_wdata),
    .above_chroma_rdata   (above_chroma_rdata)
  );

  deblocking_filter u_deblocking_filter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .picture_start    (picture_start),
    .step_start       (step_start),
    .dbk_active       (dbk_active),
    .dbk_kind         (dbk_kind),
    .dbk_x            (dbk_x),
    .dbk_y            (dbk_y),
    .dbk_mb_buffer    (dbk_mb_buffer),
    .dbk_record       (dbk_record),
    .pic_width_mbs    (pic_width_mbs),
    .pic_height_mbs   (pic_height_mbs),
    .dbk_done         (dbk_done),
    .mbd_en           (mbd_en),
    .mbd_we           (mbd_we),
    .mbd_addr         (mbd_addr),
    .mbd_wdata        (mbd_wdata),
    .mbd_wmask        (mbd_wmask),
    .mb_buffer0_rdata (mb_buffer0_rdata),
    .mb_buffer1_rdata (mb_buffer1_rdata),
    .line_en          (line_en),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .line_wdata       (line_wdata),
    .line_wmask       (line_wmask),
    .line_rdata       (line_rdata),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_data        (tile_data),
    .tile_last        (tile_last),
    .tile_first       (tile_first)
  );

  pixel_output u_pixel_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_first (tile_first),
    .out_empty  (out_empty),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .pix_tready (pix_tready)
  );

  // Coefficient banks: the syntax stage writes bank syn_bank, the transform reads the other
  sram_256x32 u_coef_bank0 (
    .clk        (clk),
    .enable     (syn_bank == 1'b0 ? coef_wr_en : coef_rd_en),
    .write      (syn_bank == 1'b0),
    .address    (syn_bank == 1'b0 ? coef_wr_addr : coef_rd_addr),
    .write_data (coef_wr_data),
    .read_data  (coef_bank0_rdata)
  );

  sram_256x32 u_coef_bank1 (
    .clk        (clk),
    .enable     (syn_bank == 1'b1 ? coef_wr_en : coef_rd_en),
    .write      (syn_bank == 1'b1),
    .address    (syn_bank == 1'b1 ? coef_wr_addr : coef_rd_addr),
    .write_data (coef_wr_data),
    .read_data  (coef_bank1_rdata)
  );

  // Reference store
  sram_256x64 u_ref_bank0 (
    .clk        (clk),
    .enable     (ref_bank_enable[0]),
    .write      (ref_bank_write[0]),
    .address    (ref_bank_address[0]),
    .write_data (ref_bank_write_data),
    .pixel_mask (8'hFF),
    .read_data  (ref_bank0_rdata)
  );

  sram_256x64 u_ref_bank1 (
    .clk        (clk),
    .enable     (ref_bank_enable[1]),
    .write      (ref_bank_write[1]),
    .address    (ref_bank_address[1]),
    .write_data (ref_bank_write_data),
    .pixel_mask (8'hFF),
    .read_data  (ref_bank1_rdata)
  );

  // Above-row buffers
  sram_256x64 u_above_luma (
    .clk        (clk),
    .enable     (above_luma_en),
    .write      (above_luma_we),
    .address    (above_luma_addr),
    .write_data (above_luma_wdata),
    .pixel_mask (8'hFF),
    .read_data  (above_luma_rdata)
  );

  sram_256x64 u_above_chroma (
    .clk        (clk),
    .enable     (above_chroma_en),
    .write      (above_chroma_we),
    .address    (above_chroma_addr),
    .write_data (above_chroma_wdata),
    .pixel_mask (8'hFF),
    .read_data  (above_chroma_rdata)
  );

  // MB buffers: the reconstruction stage owns buffer rec_mb_buffer, the deblocking stage the other
  sram_64x64 u_mb_buffer0 (
    .clk        (clk),
    .enable     (rec_mb_buffer == 1'b0 ? mbr_en : mbd_en),
    .write      (rec_mb_buffer == 1'b0 ? mbr_we : mbd_we),
    .address    (rec_mb_buffer == 1'b0 ? mbr_addr : mbd_addr),
    .write_data (rec_mb_buffer == 1'b0 ? mbr_wdata : mbd_wdata),
    .pixel_mask (rec_mb_buffer == 1'b0 ? mbr_wmask : mbd_wmask),
    .read_data  (mb_buffer0_rdata)
  );

  sram_64x64 u_mb_buffer1 (
    .clk        (clk),
    .enable     (rec_mb_buffer == 1'b1 ? mbr_en : mbd_en),
    .write      (rec_mb_buffer == 1'b1 ? mbr_we : mbd_we),
    .address    (rec_mb_buffer == 1'b1 ? mbr_addr : mbd_addr),
    .write_data (rec_mb_buffer == 1'b1 ? mbr_wdata : mbd_wdata),
    .pixel_mask (rec_mb_buffer == 1'b1 ? mbr_wmask : mbd_wmask),
    .read_data  (mb_buffer1_rdata)
  );

  // Line buffers of the MB row above
  sram_256x64 u_line_bank0 (
    .clk        (clk),
    .enable     (line_en[0]),
    .write      (line_we[0]),
    .address    (line_addr[0]),
    .write_data (line_wdata[0]),
    .pixel_mask (line_wmask[0]),
    .read_data  (line_rdata[0])
  );

  sram_256x64 u_line_bank1 (
    .clk        (clk),
    .enable     (line_en[1]),
    .write      (line_we[1]),
    .address    (line_addr[1]),
    .write_data (line_wdata[0]),
    .pixel_mask (line_wmask[0]),
    .read_data  (line_rdata[1])
  );

  sram_256x64 u_line_bank2 (
    .clk        (clk),
    .enable     (line_en[2]),
    .write      (line_we[2]),
    .address    (line_addr[2]),
    .write_data (line_wdata[1]),
    .pixel_mask (line_wmask[1]),
    .read_data  (line_rdata[2])
  );

  sram_256x64 u_line_bank3 (
    .clk        (clk),
    .enable     (line_en[3]),
    .write      (line_we[3]),
    .address    (line_addr[3]),
    .write_data (line_wdata[1]),
    .pixel_mask (line_wmask[1]),
    .read_data  (line_rdata[3])
  );

  sram_256x64 u_line_bank4 (
    .clk        (clk),
    .enable     (line_en[4]),
    .write      (line_we[4]),
    .address    (line_addr[4]),
    .write_data (line_wdata[2]),
    .pixel_mask (line_wmask[2]),
    .read_data  (line_rdata[4])
  );

  sram_256x64 u_line_bank5 (
    .clk        (clk),
    .enable     (line_en[5]),
    .write      (line_we[5]),
    .address    (line_addr[5]),
    .write_data (line_wdata[2]),
    .pixel_mask (line_wmask[2]),
    .read_data  (line_rdata[5])
  );

endmodule
