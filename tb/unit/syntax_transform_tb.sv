// Syntax input and inverse transform testbench

`timescale 1ns / 1ps

module syntax_transform_tb
  import rv40_pkg::*;
;

  localparam int MAX_MBS     = 256;
  localparam int MAX_BEATS   = 16384;
  localparam int RECORD_BITS = 370;

  // Vectors
  logic [31:0]  sizes     [0:1];
  logic [65:0]  stream    [0:MAX_BEATS-1];
  logic [399:0] expected  [0:MAX_MBS-1];
  logic [143:0] residuals [0:MAX_MBS*24-1];
  string        case_dir;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Units under test
  logic [63:0]      syn_tdata;
  logic             syn_tvalid;
  logic             syn_tlast;
  logic             syn_tready;
  logic             picture_start;
  logic             step_start;
  logic             syn_active;
  logic             syn_bank;
  logic             syn_done;
  mb_record_t       syn_record;
  logic             syn_error;
  logic             coef_wr_en;
  logic [7:0]       coef_wr_addr;
  logic [31:0]      coef_wr_data;
  logic             rec_active;
  mb_record_t       rec_record;
  logic             coef_rd_en;
  logic [7:0]       coef_rd_addr;
  logic [31:0]      coef_bank0_rdata;
  logic [31:0]      coef_bank1_rdata;
  logic             res_valid;
  logic             res_ready;
  logic [4:0]       res_block;
  logic [15:0][8:0] res_data;

  syntax_input u_syntax_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .syn_tdata     (syn_tdata),
    .syn_tvalid    (syn_tvalid),
    .syn_tlast     (syn_tlast),
    .syn_tready    (syn_tready),
    .picture_start (picture_start),
    .step_start    (step_start),
    .syn_active    (syn_active),
    .syn_bank      (syn_bank),
    .syn_done      (syn_done),
    .syn_record    (syn_record),
    .syn_error     (syn_error),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data)
  );

  inverse_transform u_inverse_transform (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .step_start       (step_start),
    .rec_active       (rec_active),
    .rec_record       (rec_record),
    .rec_coef_bank    (~syn_bank),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .coef_bank0_rdata (coef_bank0_rdata),
    .coef_bank1_rdata (coef_bank1_rdata),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_block        (res_block),
    .res_data         (res_data)
  );

  // Coefficient banks, steered as in the block
  sram_256x32 u_coef_bank0 (
    .clk        (clk),
    .enable     (syn_bank == 1'b0 ? coef_wr_en : coef_rd_en),
    .write      (syn_bank == 1'b0),
    .address    (syn_bank == 1'b0 ? coef_wr_addr : coef_rd_addr),
    .write_data (coef_wr_data),
    .read_data  (coef_bank0_rdata)
  );

  sram_256x32 u_coef_bank1 (
    .clk        (clk),
    .enable     (syn_bank == 1'b1 ? coef_wr_en : coef_rd_en),
    .write      (syn_bank == 1'b1),
    .address    (syn_bank == 1'b1 ? coef_wr_addr : coef_rd_addr),
    .write_data (coef_wr_data),
    .read_data  (coef_bank1_rdata)
  );

  // Counters and results
  int errors = 0;
  int mb_count;
  int beat_count;
  int accepted = 0;
  int cycle = 0;
  int received;
  int rec_mb;
  int rec_cycles;
  int rec_worst = 0;
  int syn_cycles;
  int syn_worst = 0;
  int step_cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // Stream source with random gaps
  int next_beat = 0;
  int valid_percent = 75;
  int last_accept = 0;
  int step_begin = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      syn_tvalid <= 1'b0;
    end else begin
      if (syn_tvalid && syn_tready) begin
        accepted    <= accepted + 1;
        next_beat   <= next_beat + 1;
        last_accept <= cycle;
        if (valid_percent == 100 && stream[next_beat][65] && last_accept > step_begin && last_accept != cycle - 1) begin
          $error("header beat %0d waited %0d cycles", next_beat, cycle - last_accept - 1);
          errors <= errors + 1;
        end
      end
      if (!syn_tvalid || syn_tready) begin
        if ((syn_tvalid && syn_tready ? next_beat + 1 : next_beat) < beat_count && $urandom_range(0, 99) < valid_percent) begin
          syn_tvalid <= 1'b1;
          syn_tdata  <= stream[syn_tvalid && syn_tready ? next_beat + 1 : next_beat][63:0];
          syn_tlast  <= stream[syn_tvalid && syn_tready ? next_beat + 1 : next_beat][64];
        end else begin
          syn_tvalid <= 1'b0;
        end
      end
    end
  end

  // Residual sink, pulling a block every few cycles
  int sink_wait = 0;
  int starved = 0;
  int starved_worst = 0;

  // Count the cycles in which the sink waits for a block after the first
  always @(posedge clk) begin
    if (rec_active && received > 0 && received < 24) begin
      if (res_ready && !res_valid) begin
        starved <= starved + 1;
      end else if (res_ready && res_valid) begin
        if (starved > starved_worst) starved_worst <= starved;
        if (starved > 8) begin
          $error("MB %0d: block %0d came %0d cycles after the sink was ready", rec_mb, received, starved);
          errors <= errors + 1;
        end
        starved <= 0;
      end
    end else begin
      starved <= 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        if (!rec_active) begin
          $error("residual block outside a reconstruction step");
          errors <= errors + 1;
        end else begin
          if (res_block != 5'(received)) begin
            $error("MB %0d: block %0d delivered as %0d", rec_mb, received, res_block);
            errors <= errors + 1;
          end
          if (res_data !== residuals[rec_mb*24 + received]) begin
            $error("MB %0d block %0d: residual %h, expected %h", rec_mb, received, res_data, residuals[rec_mb*24 + received]);
            errors <= errors + 1;
          end
        end
        received  <= received + 1;
        res_ready <= 1'b0;
        sink_wait <= $urandom_range(2, 7);
      end else if (sink_wait > 0) begin
        sink_wait <= sink_wait - 1;
      end else begin
        res_ready <= ($urandom_range(0, 99) < 80);
      end
    end
  end

  // Ready must stay low in a step without syntax work
  always @(posedge clk) begin
    if (rst_n && !step_start && !syn_active && step_cycle > 1 && syn_tready) begin
      $error("syn_tready high in a step without syntax work");
      errors <= errors + 1;
    end
  end

  // Step sequence, in the way of the sequencer
  logic [399:0] reference;
  int syn_mb;
  logic was_active;

  // Drive the step controls on the falling edge, clear of the sampling edge
  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/unit_transform";
    end
    if ($value$plusargs("valid_percent=%d", valid_percent)) begin
      $display("syntax_transform_tb: stream valid %0d%% of cycles", valid_percent);
    end
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/records.hex"}, expected);
    $readmemh({case_dir, "/residuals.hex"}, residuals);
    mb_count   = int'(sizes[0]);
    beat_count = int'(sizes[1]);
    $display("syntax_transform_tb: %0d MBs, %0d beats from %s", mb_count, beat_count, case_dir);

    picture_start = 1'b0;
    step_start    = 1'b0;
    syn_active    = 1'b0;
    syn_bank      = 1'b0;
    rec_active    = 1'b0;
    rec_record    = '0;
    received      = 0;
    step_cycle    = 0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    picture_start <= 1'b1;
    @(negedge clk);
    picture_start <= 1'b0;
    repeat (2) @(negedge clk);

    syn_mb     = 0;
    rec_mb     = -1;
    was_active = 1'b0;
    while (syn_mb < mb_count || was_active) begin
      // Start a step: the syntax stage is idle now and then, as in a flush step
      step_start <= 1'b1;
      step_begin <= cycle;
      rec_active <= was_active;
      rec_mb     <= syn_mb - 1;
      syn_bank   <= ~syn_bank;
      syn_active <= (syn_mb < mb_count) && ($urandom_range(0, 99) >= 10);
      received   <= 0;
      @(negedge clk);
      step_start <= 1'b0;
      @(negedge clk);
      step_cycle = 1;
      syn_cycles = 0;
      rec_cycles = 0;
      while (!(syn_done && (!rec_active || received == 24))) begin
        @(negedge clk);
        step_cycle = step_cycle + 1;
        if (!syn_done) syn_cycles = step_cycle;
        if (rec_active && received < 24) rec_cycles = step_cycle;
      end
      if (rec_active && rec_cycles > rec_worst) rec_worst = rec_cycles;

      // Check the record of the MB received
      if (syn_active) begin
        reference = expected[syn_mb];
        if (syn_record !== reference[RECORD_BITS-1:0]) begin
          $error("MB %0d: record %h, expected %h", syn_mb, syn_record, reference[RECORD_BITS-1:0]);
          errors = errors + 1;
        end
        if (syn_error !== reference[RECORD_BITS]) begin
          $error("MB %0d: syn_error %b, expected %b", syn_mb, syn_error, reference[RECORD_BITS]);
          errors = errors + 1;
        end
        if (reference[RECORD_BITS+1] && accepted != int'(reference[RECORD_BITS+2 +: 16])) begin
          $error("MB %0d: %0d beats accepted at its end, expected %0d", syn_mb, accepted, int'(reference[RECORD_BITS+2 +: 16]));
          errors = errors + 1;
        end
        if (syn_cycles > syn_worst) syn_worst = syn_cycles;
        if (syn_mb % 8 == 0) begin
          $display("  cycle %0d: MB %0d received, %0d beats accepted", cycle, syn_mb, accepted);
        end
        rec_record = syn_record;
        syn_mb     = syn_mb + 1;
      end
      was_active = syn_active;
      @(negedge clk);
    end

    $display("syntax_transform_tb: longest syntax step %0d cycles, longest transform step %0d cycles", syn_worst, rec_worst);
    $display("syntax_transform_tb: the sink waited at most %0d cycles for a block after the first", starved_worst);
    if (errors == 0) begin
      $display("syntax_transform_tb: PASS, %0d MBs", mb_count);
    end else begin
      $fatal(1, "syntax_transform_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(7.5 * 400000);
    $fatal(1, "syntax_transform_tb: timeout");
  end

endmodule
