// Dequantization and inverse transform

module inverse_transform
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              step_start,
  input  logic              rec_active,
  input  mb_record_t        rec_record,
  input  logic              rec_coef_bank,

  // Coefficient bank read port, steered to bank rec_coef_bank; read data of both banks
  output logic              coef_rd_en,
  output logic [7:0]        coef_rd_addr,
  input  logic [31:0]       coef_bank0_rdata,
  input  logic [31:0]       coef_bank1_rdata,

  // Residual blocks 0 to 23 in order, pixel (r, c) at index 4r+c
  output logic              res_valid,
  input  logic              res_ready,
  output logic [4:0]        res_block,
  output logic [15:0][8:0]  res_data
);

endmodule
