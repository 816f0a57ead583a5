// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        syn_tready;
  logic        ref_tready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  int failures;

  always #3.75 clk = ~clk;

  initial begin
    #3.1;
    forever #10 apb_pclk = ~apb_pclk;
  end

  // Inputs idle at known values
  rv40_recon dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .syn_tdata   (64'd0),
    .syn_tvalid  (1'b0),
    .syn_tlast   (1'b0),
    .syn_tready  (syn_tready),
    .ref_tdata   (64'd0),
    .ref_tvalid  (1'b0),
    .ref_tlast   (1'b0),
    .ref_tready  (ref_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .pix_tready  (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Check every control output once
  task automatic check(input string when);
    logic [7:0] controls;
    controls = {syn_tready, ref_tready, pix_tvalid, pix_tlast, pix_tuser, apb_pready, apb_pslverr, irq};
    if ($isunknown(controls)) begin
      $error("%s: unknown control output: syn_tready %b ref_tready %b pix_tvalid %b pix_tlast %b pix_tuser %b apb_pready %b apb_pslverr %b irq %b",
             when, syn_tready, ref_tready, pix_tvalid, pix_tlast, pix_tuser, apb_pready, apb_pslverr, irq);
      failures++;
    end
  endtask

  initial begin
    // Hold both resets for the minimum length, 8 APB periods
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #160;
    check("in reset");
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // Sample after each core edge for 2 us
    repeat (266) begin
      @(posedge clk);
      #1;
      check($sformatf("%0.1f ns after reset", $realtime - 161.0));
      if (failures > 4) break;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
