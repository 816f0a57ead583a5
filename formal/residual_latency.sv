// Residual latency after a step start

module residual_latency
  import rv40_pkg::*;
#(
  parameter int BOUND = 25
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              step_start,
  input  logic              rec_active,
  input  mb_record_t        rec_record,
  input  logic              rec_coef_bank,
  input  logic [31:0]       coef_bank0_rdata,
  input  logic [31:0]       coef_bank1_rdata,
  input  logic              res_ready
);

  logic res_valid;

  inverse_transform u_inverse_transform (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .step_start       (step_start),
    .rec_active       (rec_active),
    .rec_record       (rec_record),
    .rec_coef_bank    (rec_coef_bank),
    .coef_rd_en       (),
    .coef_rd_addr     (),
    .coef_bank0_rdata (coef_bank0_rdata),
    .coef_bank1_rdata (coef_bank1_rdata),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_block        (),
    .res_data         ()
  );

  // Count cycles since the last step_start, 1 in the cycle after it and 0 before the first
  logic [5:0] elapsed = 6'd0;

  always_ff @(posedge clk) begin
    if (step_start) begin
      elapsed <= 6'd1;
    end else if (elapsed != 6'd0 && elapsed != 6'd63) begin
      elapsed <= elapsed + 6'd1;
    end
  end

  // Check that res_valid stays low for BOUND - 1 cycles after step_start
  always_comb begin
    if (elapsed != 6'd0 && elapsed < 6'(BOUND)) begin
      early_residual: assert (!res_valid);
    end
  end

endmodule
