// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  int length [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] lfsr [CHAINS];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Run the APB clock at the same rate, a quarter period apart
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Shift mode, resets released, functional inputs idle
  rv40_recon dut (
    .clk         (clk),
    .rst_n       (1'b1),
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
    .pix_tready  (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Draw the next pattern bit of a chain
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // Compare the output after edge n with the bit sent length - 1 edges before, then send the next bit
  task automatic shift(int chain, int n);
    int sent_at;
    sent_at = n - length[chain] + 1;
    if (sent_at >= 0 && checked[chain] < PATTERN_BITS) begin
      if (scan_out[chain] !== sent[chain][sent_at]) begin
        if (mismatches[chain] == 0) first_mismatch[chain] = sent_at;
        mismatches[chain]++;
      end
      checked[chain]++;
    end
    if (n + 1 < cycles) begin
      sent[chain][n + 1] = next_bit(chain);
      scan_in[chain] = sent[chain][n + 1];
    end
  endtask

  // Read the chain lengths and seed the patterns
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d (+chain_length_%0d=N)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
      $display("scan shift: chain %2d on %s, %0d flip-flops", chain, chain < CORE_CHAINS ? "clk     " : "apb_pclk", length[chain]);
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: chains of %0d flip-flops exceed the bench", longest);
    $display("scan shift: %0d shift cycles of %0.1f ns, %0d pattern bits a chain", cycles, SHIFT_PERIOD, PATTERN_BITS);
  end

  // Core chains on the falling edge of clk
  initial begin
    #1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) shift(chain, n);
      if (n % 256 == 255) $display("scan shift: cycle %0d of %0d", n + 1, cycles);
    end
  end

  // APB chain on the falling edge of apb_pclk
  initial begin
    #1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge apb_pclk);
      shift(CORE_CHAINS, n);
    end
  end

  // Judge every chain after the last edge of both clocks
  initial begin
    int failures;
    #2;
    #(SHIFT_PERIOD * (cycles + 2));
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failures++;
        $display("scan shift: chain %2d FAIL, %0d of %0d bits wrong, first at bit %0d", chain, mismatches[chain],
                 checked[chain], first_mismatch[chain]);
      end else begin
        $display("scan shift: chain %2d pass, %0d bits after %0d cycles", chain, checked[chain], length[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL in %0d chains", failures);
    end
    $finish;
  end

endmodule
