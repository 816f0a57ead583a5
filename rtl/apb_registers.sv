// APB3 registers

module apb_registers
(
  input  logic              apb_pclk,
  input  logic              apb_rst_n,
  input  logic              scan_en,

  // APB3 slave
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              irq,

  // Picture configuration to the core (four-phase handshake), held while cfg_req is high
  input  logic              core_rst_n,
  output logic              cfg_req,
  output logic [6:0]        cfg_width_mbs,
  output logic [5:0]        cfg_height_mbs,
  input  logic              cfg_ack,

  // Picture status from the core (four-phase handshake)
  input  logic              status_req,
  output logic              status_ack,
  input  logic              status_picture_done,
  input  logic              status_size_error,
  input  logic              status_syntax_error,
  input  logic              status_reference_error,
  input  logic [12:0]       status_mb_count,
  input  logic [12:0]       status_error_mb
);

endmodule
