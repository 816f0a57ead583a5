// Motion-compensated interpolation

module interpolator
  import rv40_pkg::*;
#(
  parameter int INTERP_LANES = 6
)
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              rec_active,
  input  mb_record_t        rec_record,
  output logic              interp_done,
  output logic              ref_error,

  // Reference store
  input  logic [9:0]        ref_write_pointer,
  input  logic              ref_mb_end_valid,
  input  logic [9:0]        ref_mb_end_pointer,
  output logic              ref_mb_end_pop,
  output logic [9:0]        ref_release_pointer,
  output logic              ref_read_request,
  output logic [8:0]        ref_read_address,
  input  logic [63:0]       ref_bank0_rdata,
  input  logic [63:0]       ref_bank1_rdata,

  // Prediction writes into the reconstruction MB buffer
  output logic              pred_wr_en,
  output logic [5:0]        pred_wr_addr,
  output logic [63:0]       pred_wr_data,
  output logic [63:0]       pred_wr_mask
);

endmodule
