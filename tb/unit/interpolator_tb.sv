// Interpolator and reference input unit testbench

`timescale 1ns/1ps

module interpolator_tb
  import rv40_pkg::*;
#(
  parameter int INTERP_LANES = 4
);

  localparam int MAX_BEATS = 16384;
  localparam int MAX_MBS   = 256;
  localparam int TIMEOUT   = 4000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #3.75 clk = ~clk;

  // Vectors
  logic [67:0]  stream [MAX_BEATS];
  logic [263:0] mbs [MAX_MBS];
  logic [63:0]  expected [MAX_MBS*48];
  logic [31:0]  counts [2];
  int           beat_count;
  int           mb_count;
  string        case_dir;

  // Unit ports
  logic [63:0]      ref_tdata;
  logic             ref_tvalid;
  logic             ref_tlast;
  logic             ref_tready;
  logic             picture_start;
  logic             picture_active;
  logic             step_start;
  logic             rec_active;
  mb_record_t       rec_record;
  logic             interp_done;
  logic             ref_error;
  logic [9:0]       ref_write_pointer;
  logic             ref_mb_end_valid;
  logic [9:0]       ref_mb_end_pointer;
  logic             ref_mb_end_pop;
  logic [9:0]       ref_release_pointer;
  logic             ref_read_request;
  logic [8:0]       ref_read_address;
  logic [1:0]       ref_bank_enable;
  logic [1:0]       ref_bank_write;
  logic [1:0][7:0]  ref_bank_address;
  logic [63:0]      ref_bank_write_data;
  logic [63:0]      ref_bank0_rdata;
  logic [63:0]      ref_bank1_rdata;
  logic             pred_wr_en;
  logic [5:0]       pred_wr_addr;
  logic [63:0]      pred_wr_data;
  logic [7:0]       pred_wr_mask;
  logic [63:0]      pred_bit_mask;

  // One mask bit a pixel, as the MB buffer's wrapper joins it to 8 mask pins
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      pred_bit_mask[8 * n +: 8] = {8{pred_wr_mask[n]}};
    end
  end

  reference_input u_reference_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .ref_tdata           (ref_tdata),
    .ref_tvalid          (ref_tvalid),
    .ref_tlast           (ref_tlast),
    .ref_tready          (ref_tready),
    .picture_active      (picture_active),
    .ref_write_pointer   (ref_write_pointer),
    .ref_mb_end_valid    (ref_mb_end_valid),
    .ref_mb_end_pointer  (ref_mb_end_pointer),
    .ref_mb_end_pop      (ref_mb_end_pop),
    .ref_release_pointer (ref_release_pointer),
    .ref_read_request    (ref_read_request),
    .ref_read_address    (ref_read_address),
    .ref_bank_enable     (ref_bank_enable),
    .ref_bank_write      (ref_bank_write),
    .ref_bank_address    (ref_bank_address),
    .ref_bank_write_data (ref_bank_write_data)
  );

  sram_256x64 u_ref_bank0 (
    .clk        (clk),
    .enable     (ref_bank_enable[0]),
    .write      (ref_bank_write[0]),
    .address    (ref_bank_address[0]),
    .write_data (ref_bank_write_data),
    .pixel_mask (8'hFF),
    .read_data  (ref_bank0_rdata)
  );

  sram_256x64 u_ref_bank1 (
    .clk        (clk),
    .enable     (ref_bank_enable[1]),
    .write      (ref_bank_write[1]),
    .address    (ref_bank_address[1]),
    .write_data (ref_bank_write_data),
    .pixel_mask (8'hFF),
    .read_data  (ref_bank1_rdata)
  );

  interpolator #(
    .INTERP_LANES (INTERP_LANES)
  ) u_interpolator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .picture_start       (picture_start),
    .step_start          (step_start),
    .rec_active          (rec_active),
    .rec_record          (rec_record),
    .interp_done         (interp_done),
    .ref_error           (ref_error),
    .ref_write_pointer   (ref_write_pointer),
    .ref_mb_end_valid    (ref_mb_end_valid),
    .ref_mb_end_pointer  (ref_mb_end_pointer),
    .ref_mb_end_pop      (ref_mb_end_pop),
    .ref_release_pointer (ref_release_pointer),
    .ref_read_request    (ref_read_request),
    .ref_read_address    (ref_read_address),
    .ref_bank0_rdata     (ref_bank0_rdata),
    .ref_bank1_rdata     (ref_bank1_rdata),
    .pred_wr_en          (pred_wr_en),
    .pred_wr_addr        (pred_wr_addr),
    .pred_wr_data        (pred_wr_data),
    .pred_wr_mask        (pred_wr_mask)
  );

  // Every input is driven and every output sampled at the falling edge, away from the gated clocks

  // Shadow of the MB buffer
  logic [63:0] shadow [48];
  logic [63:0] written [48];
  int          write_count;
  int          write_faults;
  int          error_pulses;

  always @(negedge clk) begin
    if (rst_n && pred_wr_en) begin
      write_count++;
      if (pred_wr_addr >= 6'd48) begin
        $error("write to unused MB buffer word %0d", pred_wr_addr);
        write_faults++;
      end else begin
        if ((written[pred_wr_addr] & pred_bit_mask) != 64'd0) begin
          $error("MB buffer word %0d written twice", pred_wr_addr);
          write_faults++;
        end
        written[pred_wr_addr] = written[pred_wr_addr] | pred_bit_mask;
        shadow[pred_wr_addr] = (shadow[pred_wr_addr] & ~pred_bit_mask) | (pred_wr_data & pred_bit_mask);
      end
    end
    if (rst_n && ref_error) begin
      error_pulses++;
    end
  end

  // Store occupancy
  int full_cycles;
  int stall_cycles;

  always @(negedge clk) begin
    if (rst_n && picture_active) begin
      if (10'(ref_write_pointer - ref_release_pointer) == 10'd512) begin
        full_cycles++;
      end
      if (10'(ref_write_pointer - ref_release_pointer) > 10'd512) begin
        $error("store holds more than 512 words");
      end
      if (ref_tvalid && !ref_tready) begin
        stall_cycles++;
      end
    end
  end

  // Reference stream with gaps in some stretches
  int seed;

  task automatic send_stream();
    int gap_percent;
    gap_percent = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat % 500 == 0) begin
        gap_percent = (beat / 500) % 3 == 1 ? 40 : 0;
      end
      @(negedge clk);
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        ref_tvalid = 1'b0;
        @(negedge clk);
      end
      ref_tvalid = 1'b1;
      ref_tdata  = stream[beat][63:0];
      ref_tlast  = stream[beat][64];
      while (!ref_tready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    ref_tvalid = 1'b0;
  endtask

  // Steps, as the sequencer runs them
  int failures;
  int worst_cycles [8];

  task automatic run_step(input int number, input logic active);
    int cycles;
    logic ready;
    logic [2:0] mb_type;
    logic       faulty;
    mb_type = active ? mbs[number][258:256] : 3'd0;
    faulty  = mbs[number][260];
    for (int word = 0; word < 48; word++) begin
      shadow[word]  = {8{8'hA5}};
      written[word] = 64'd0;
    end
    write_count  = 0;
    write_faults = 0;
    error_pulses = 0;
    @(negedge clk);
    rec_record             = '0;
    rec_record.mb_type     = mb_type;
    rec_record.mv_forward  = mbs[number][127:0];
    rec_record.mv_backward = mbs[number][255:128];
    rec_active             = active;
    step_start             = 1'b1;
    ready                  = ref_mb_end_valid;
    @(negedge clk);
    step_start = 1'b0;
    cycles = 1;
    while (!interp_done && cycles < TIMEOUT) begin
      cycles++;
      @(negedge clk);
    end
    if (!interp_done) begin
      $error("mb %0d: interp_done did not rise", number);
      failures++;
      return;
    end
    if (!active || mb_type == MB_INTRA4X4 || mb_type == MB_INTRA16X16 || mb_type > MB_SKIP) begin
      if (write_count != 0) begin
        $error("mb %0d: %0d writes for an MB without windows", number, write_count);
        failures++;
      end
      return;
    end
    if (write_count != (faulty ? 48 : 64) || write_faults != 0) begin
      $error("mb %0d: %0d writes, %0d faults", number, write_count, write_faults);
      failures++;
    end
    if (error_pulses != (faulty ? 1 : 0)) begin
      $error("mb %0d: %0d reference errors", number, error_pulses);
      failures++;
    end
    for (int word = 0; word < 48; word++) begin
      if (shadow[word] !== expected[48*number + word]) begin
        $error("mb %0d word %0d: got %016x, expected %016x", number, word, shadow[word],
               expected[48*number + word]);
        failures++;
      end
    end
    if (!faulty && ready && cycles > worst_cycles[mb_type]) begin
      worst_cycles[mb_type] = cycles;
    end
  endtask

  // One run of the case from reset. With split above 0, MBs from split on form a second picture: the step side
  // ends the first picture after its last MB, waits as software would, and starts the second, while the stream
  // runs on
  task automatic run_case(input int split);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    picture_start  = 1'b1;
    picture_active = 1'b1;
    @(negedge clk);
    picture_start = 1'b0;

    fork
      send_stream();
      begin
        for (int number = 0; number < mb_count; number++) begin
          if (split > 0 && number == split) begin
            repeat (12) @(negedge clk);
            picture_active = 1'b0;
            repeat (60) @(negedge clk);
            if (ref_write_pointer == ref_release_pointer && !ref_mb_end_valid) begin
              $error("picture split: no word of the second picture was taken before its start");
              failures++;
            end
            $display("interpolator_tb: picture start after MB %0d with %0d words and %0d MB ends stored",
                     split - 1, 10'(ref_write_pointer - ref_release_pointer),
                     u_reference_input.end_count);
            picture_start  = 1'b1;
            picture_active = 1'b1;
            @(negedge clk);
            picture_start = 1'b0;
          end
          // Hold the first MBs back so that the stream fills the store
          if (number < 4) begin
            repeat (700) @(negedge clk);
          end else begin
            repeat ($urandom_range(20)) @(negedge clk);
          end
          if (number % 7 == 3) begin
            run_step(number, 1'b0);
          end
          run_step(number, 1'b1);
          if (number % 8 == 7) begin
            $display("interpolator_tb: %0d MBs checked, %0d failures", number + 1, failures);
          end
        end
      end
    join
    picture_active = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/unit_interp";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/mbs.hex"}, mbs);
    $readmemh({case_dir, "/expect.hex"}, expected);
    beat_count = counts[0];
    mb_count   = counts[1];
    $display("interpolator_tb: %0d lanes, %0d beats, %0d MBs from %s", INTERP_LANES, beat_count,
             mb_count, case_dir);

    failures       = 0;
    ref_tvalid     = 1'b0;
    ref_tdata      = 64'd0;
    ref_tlast      = 1'b0;
    picture_start  = 1'b0;
    picture_active = 1'b0;
    step_start     = 1'b0;
    rec_active     = 1'b0;
    rec_record     = '0;
    for (int kind = 0; kind < 8; kind++) begin
      worst_cycles[kind] = 0;
    end
    // Run 1: the case as one picture
    run_case(0);
    // Run 2: the case as two pictures, split after MB mb_count/2 - 1. The stream goes on without a break after
    // the first picture's last window, so the second picture's first words are taken before its start
    run_case(mb_count / 2);

    $display("interpolator_tb: store full for %0d cycles, stream stalled for %0d cycles", full_cycles,
             stall_cycles);
    $display("interpolator_tb: worst cycles from step start to done, windows stored: forward %0d, backward %0d, bidirectional %0d, skip %0d",
             worst_cycles[2], worst_cycles[3], worst_cycles[4], worst_cycles[5]);
    if (full_cycles == 0) begin
      $error("the store never filled");
      failures++;
    end
    if (failures == 0) begin
      $display("interpolator_tb: %0d passed, 0 failed", 2 * mb_count);
    end else begin
      $error("interpolator_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
