// Macroblock sequencer

module mb_sequencer
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Picture configuration from the APB domain (four-phase handshake)
  input  logic              apb_rst_n,
  input  logic              cfg_req,
  input  logic [6:0]        cfg_width_mbs,
  input  logic [5:0]        cfg_height_mbs,
  output logic              cfg_ack,

  // Picture status to the APB domain (four-phase handshake), held while status_req is high
  output logic              status_req,
  input  logic              status_ack,
  output logic              status_picture_done,
  output logic              status_size_error,
  output logic              status_syntax_error,
  output logic              status_reference_error,
  output logic [12:0]       status_mb_count,
  output logic [12:0]       status_error_mb,

  // Picture control
  output logic              picture_start,
  output logic              picture_active,
  output logic [6:0]        pic_width_mbs,
  output logic [5:0]        pic_height_mbs,

  // Steps; every descriptor is held from step_start to the next step_start
  output logic              step_start,
  output logic              syn_active,
  output logic              syn_bank,
  input  logic              syn_done,
  input  mb_record_t        syn_record,
  input  logic              syn_error,
  output logic              rec_active,
  output mb_record_t        rec_record,
  output logic              rec_coef_bank,
  output logic              rec_mb_buffer,
  input  logic              rec_done,
  input  logic              ref_error,
  output logic              dbk_active,
  output logic [1:0]        dbk_kind,
  output logic [6:0]        dbk_x,
  output logic [5:0]        dbk_y,
  output logic              dbk_mb_buffer,
  output mb_record_t        dbk_record,
  input  logic              dbk_done,
  input  logic              out_empty
);

endmodule
