// Reference stream input and reference store

module reference_input
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Reference stream
  input  logic [63:0]       ref_tdata,
  input  logic              ref_tvalid,
  input  logic              ref_tlast,
  output logic              ref_tready,

  // Picture control
  input  logic              picture_start,
  input  logic              picture_active,

  // Store state for the interpolator; pointers count words modulo 1024
  output logic [9:0]        ref_write_pointer,
  output logic              ref_mb_end_valid,
  output logic [9:0]        ref_mb_end_pointer,
  input  logic              ref_mb_end_pop,
  input  logic [9:0]        ref_release_pointer,

  // Read requests from the interpolator; a read always wins over a write
  input  logic              ref_read_request,
  input  logic [8:0]        ref_read_address,

  // Reference store macro ports, one set for each bank
  output logic [1:0]        ref_bank_enable,
  output logic [1:0]        ref_bank_write,
  output logic [1:0][7:0]   ref_bank_address,
  output logic [63:0]       ref_bank_write_data
);

endmodule
