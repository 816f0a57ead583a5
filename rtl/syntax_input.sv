// Syntax stream input

module syntax_input
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Syntax stream
  input  logic [63:0]       syn_tdata,
  input  logic              syn_tvalid,
  input  logic              syn_tlast,
  output logic              syn_tready,

  // Step control from the sequencer, held from step_start to the next step_start
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              syn_active,
  input  logic              syn_bank,
  output logic              syn_done,
  output mb_record_t        syn_record,
  output logic              syn_error,

  // Coefficient bank write port, steered to bank syn_bank
  output logic              coef_wr_en,
  output logic [7:0]        coef_wr_addr,
  output logic [31:0]       coef_wr_data
);

endmodule
