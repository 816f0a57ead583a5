// Intra predictor unit testbench

`timescale 1ns/1ps

module intra_predictor_tb;
  import rv40_pkg::*;

  localparam int WORDS_PER_MB = 6 + 79 + 2 * 24 * 16;
  localparam int MAX_MBS      = 1000;
  localparam int TIMEOUT      = 2000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // DUT ports
  logic              intra_start;
  mb_record_t        rec_record;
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

  intra_predictor u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  // Vectors
  logic [31:0] vectors [1 + MAX_MBS * WORDS_PER_MB];
  int          mb_count;
  int          base;

  function automatic logic [7:0] pixel(int index);
    return vectors[base + index][7:0];
  endfunction

  // Load one MB's record and context, random where a neighbor is missing
  task automatic load_context(int mb);
    int w;
    base = 1 + mb * WORDS_PER_MB;
    rec_record              = '0;
    rec_record.mb_x         = 7'($urandom);
    rec_record.qp           = 5'($urandom);
    rec_record.cbp          = 24'($urandom);
    rec_record.mb_type      = vectors[base][2:0];
    rec_record.intra4_modes = {vectors[base + 2], vectors[base + 1]};
    rec_record.luma16_mode  = vectors[base + 3][1:0];
    rec_record.chroma_mode  = vectors[base + 4][1:0];
    avail_left              = vectors[base + 5][0];
    avail_above             = vectors[base + 5][1];
    avail_above_right       = vectors[base + 5][2];
    avail_above_left        = vectors[base + 5][3];
    w = 6;
    for (int k = 0; k < 16; k++) ctx_above_luma[k] = pixel(w + k);
    w += 16;
    for (int k = 0; k < 4; k++) ctx_above_right_luma[k] = pixel(w + k);
    w += 4;
    ctx_above_left_luma = pixel(w);
    w += 1;
    for (int k = 0; k < 16; k++) ctx_left_luma[k] = pixel(w + k);
    w += 16;
    for (int k = 0; k < 8; k++) ctx_above_cb[k] = pixel(w + k);
    w += 8;
    for (int k = 0; k < 8; k++) ctx_above_cr[k] = pixel(w + k);
    w += 8;
    for (int k = 0; k < 4; k++) ctx_above_right_cb[k] = pixel(w + k);
    w += 4;
    for (int k = 0; k < 4; k++) ctx_above_right_cr[k] = pixel(w + k);
    w += 4;
    ctx_above_left_cb = pixel(w);
    ctx_above_left_cr = pixel(w + 1);
    w += 2;
    for (int k = 0; k < 8; k++) ctx_left_cb[k] = pixel(w + k);
    w += 8;
    for (int k = 0; k < 8; k++) ctx_left_cr[k] = pixel(w + k);
  endtask

  // Back-pressure and gap settings, changed per MB
  int ready_percent;
  int valid_percent;
  int errors;
  int blocks_checked;
  int result_count;
  int result_mb;

  // Inputs change on the falling edge, so that gated and plain registers of the unit sample them alike
  // in every simulator. A transfer is decided by the handshake seen 1 ns after that edge.

  // Residual driver in the manner of the reconstruction stage
  task automatic send_residuals(int mb);
    int start;
    logic taken;
    start = 1 + mb * WORDS_PER_MB + 6 + 79;
    for (int b = 0; b < 24; b++) begin
      while ($urandom_range(99) >= valid_percent) begin
        @(negedge clk);
      end
      ires_valid = 1'b1;
      ires_block = 5'(b);
      for (int p = 0; p < 16; p++) begin
        ires_data[p] = vectors[start + 16*b + p][8:0];
      end
      do begin
        #1;
        taken = ires_ready;
        @(negedge clk);
      end while (!taken);
      ires_valid = 1'b0;
      ires_data  = 'x;
    end
  endtask

  // Back-pressure and result checker
  always @(negedge clk) begin
    irec_ready = rst_n && ($urandom_range(99) < ready_percent);
    #1;
    if (irec_valid && irec_ready) begin
      int expect_base;
      expect_base = 1 + result_mb * WORDS_PER_MB + 6 + 79 + 24 * 16 + 16 * result_count;
      if (irec_block != 5'(result_count)) begin
        $error("MB %0d: block %0d returned, %0d expected", result_mb, irec_block, result_count);
        errors++;
      end
      for (int p = 0; p < 16; p++) begin
        if (irec_data[p] !== vectors[expect_base + p][7:0]) begin
          if (errors < 20) begin
            $error("MB %0d block %0d pixel %0d: %0d, model %0d (type %0d, mode %0d, avail %b)",
                   result_mb, result_count, p, irec_data[p], vectors[expect_base + p][7:0],
                   rec_record.mb_type, rec_record.intra4_modes[result_count[3:0]],
                   {avail_above_left, avail_above_right, avail_above, avail_left});
          end
          errors++;
        end
      end
      blocks_checked++;
      result_count++;
    end
  end

  initial begin
    int wait_cycles;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_intra/vectors.hex";
    end
    $readmemh(path, vectors);
    mb_count = int'(vectors[0]);
    $display("intra_predictor_tb: %0d MBs from %s", mb_count, path);

    errors         = 0;
    blocks_checked = 0;
    ready_percent  = 100;
    valid_percent  = 100;
    rst_n          = 1'b0;
    intra_start    = 1'b0;
    ires_valid     = 1'b0;
    ires_block     = 5'd0;
    ires_data      = '0;
    load_context(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int mb = 0; mb < mb_count; mb++) begin
      // Vary the handshakes: full rate, the stage's one block in four, and random stalls
      case (mb % 4)
        0: begin ready_percent = 100; valid_percent = 100; end
        1: begin ready_percent = 25;  valid_percent = 100; end
        2: begin ready_percent = 50;  valid_percent = 50;  end
        default: begin ready_percent = 10 + $urandom_range(90); valid_percent = 10 + $urandom_range(90); end
      endcase

      load_context(mb);
      result_mb    = mb;
      result_count = 0;
      intra_start = 1'b1;
      fork
        begin
          @(negedge clk);
          intra_start = 1'b0;
        end
      join_none
      send_residuals(mb);

      wait_cycles = 0;
      while (result_count < 24 && wait_cycles < TIMEOUT) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (result_count < 24) begin
        $error("MB %0d: timeout with %0d blocks returned", mb, result_count);
        errors++;
        break;
      end
      #2;
      repeat ($urandom_range(3)) @(negedge clk);
      if ((mb + 1) % 100 == 0) begin
        $display("intra_predictor_tb: %0d MBs done, %0d errors", mb + 1, errors);
      end
    end

    if (errors == 0) begin
      $display("intra_predictor_tb: PASS, %0d blocks checked", blocks_checked);
    end else begin
      $error("intra_predictor_tb: FAIL, %0d mismatches in %0d blocks", errors, blocks_checked);
    end
    $finish;
  end

endmodule
