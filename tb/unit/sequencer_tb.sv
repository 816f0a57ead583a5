// Sequencer testbench

`timescale 1ns/1ps

module sequencer_tb;
  import rv40_pkg::*;

  localparam real CORE_PERIOD = 7.5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Core side of the sequencer, with the bench as the APB half of both handshakes
  logic        cfg_req = 1'b0;
  logic [6:0]  cfg_width_mbs = 7'd0;
  logic [5:0]  cfg_height_mbs = 6'd0;
  logic        cfg_ack;
  logic        status_req;
  logic        status_ack = 1'b0;
  logic        status_picture_done;
  logic        status_size_error;
  logic        status_syntax_error;
  logic        status_reference_error;
  logic [12:0] status_mb_count;
  logic [12:0] status_error_mb;
  logic        picture_start;
  logic        picture_active;
  logic [6:0]  pic_width_mbs;
  logic [5:0]  pic_height_mbs;
  logic        step_start;
  logic        syn_active;
  logic        syn_bank;
  logic        syn_done;
  mb_record_t  syn_record;
  logic        syn_error;
  logic        rec_active;
  mb_record_t  rec_record;
  logic        rec_coef_bank;
  logic        rec_mb_buffer;
  logic        rec_done;
  logic        ref_error;
  logic        dbk_active;
  logic [1:0]  dbk_kind;
  logic [6:0]  dbk_x;
  logic [5:0]  dbk_y;
  logic        dbk_mb_buffer;
  mb_record_t  dbk_record;
  logic        dbk_done;
  logic        out_empty;

  mb_sequencer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .apb_rst_n              (1'b1),
    .cfg_req                (cfg_req),
    .cfg_width_mbs          (cfg_width_mbs),
    .cfg_height_mbs         (cfg_height_mbs),
    .cfg_ack                (cfg_ack),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_picture_done    (status_picture_done),
    .status_size_error      (status_size_error),
    .status_syntax_error    (status_syntax_error),
    .status_reference_error (status_reference_error),
    .status_mb_count        (status_mb_count),
    .status_error_mb        (status_error_mb),
    .picture_start          (picture_start),
    .picture_active         (picture_active),
    .pic_width_mbs          (pic_width_mbs),
    .pic_height_mbs         (pic_height_mbs),
    .step_start             (step_start),
    .syn_active             (syn_active),
    .syn_bank               (syn_bank),
    .syn_done               (syn_done),
    .syn_record             (syn_record),
    .syn_error              (syn_error),
    .rec_active             (rec_active),
    .rec_record             (rec_record),
    .rec_coef_bank          (rec_coef_bank),
    .rec_mb_buffer          (rec_mb_buffer),
    .rec_done               (rec_done),
    .ref_error              (ref_error),
    .dbk_active             (dbk_active),
    .dbk_kind               (dbk_kind),
    .dbk_x                  (dbk_x),
    .dbk_y                  (dbk_y),
    .dbk_mb_buffer          (dbk_mb_buffer),
    .dbk_record             (dbk_record),
    .dbk_done               (dbk_done),
    .out_empty              (out_empty)
  );

  int errors = 0;
  int seed = 1;
  int max_delay = 4;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Record contents that identify an MB
  function automatic mb_record_t record_of(input int number);
    mb_record_t record;
    record              = '0;
    record.mb_type      = 3'(number % 6);
    record.qp           = 5'(number);
    record.cbp          = 24'(number * 40503 + 7);
    record.intra4_modes = {4{32'(number * 2654435761)}};
    record.mv_forward   = {4{32'(number)}};
    record.mv_backward  = {4{32'(~number)}};
    return record;
  endfunction

  function automatic bit same_record(input mb_record_t a, input mb_record_t b);
    mb_record_t masked_a;
    mb_record_t masked_b;
    masked_a      = a;
    masked_b      = b;
    masked_a.mb_x = 7'd0;
    masked_a.mb_y = 6'd0;
    masked_b.mb_x = 7'd0;
    masked_b.mb_y = 6'd0;
    return masked_a == masked_b;
  endfunction

  // Stage stand-ins, each finishing after a random delay
  int syn_countdown = -1;
  int rec_countdown = -1;
  int dbk_countdown = -1;
  int syn_number = 0;
  int error_mb_wanted = -1;
  int ref_error_mb = -1;

  always @(posedge clk) begin
    syn_error <= 1'b0;
    ref_error <= 1'b0;
    if (step_start) begin
      syn_done      <= 1'b0;
      rec_done      <= 1'b0;
      dbk_done      <= 1'b0;
      syn_countdown <= syn_active ? $urandom_range(max_delay, 0) : 0;
      rec_countdown <= rec_active ? $urandom_range(max_delay, 0) : 0;
      dbk_countdown <= dbk_active ? $urandom_range(max_delay * 2, 0) : 0;
    end else begin
      if (syn_countdown == 0) begin
        syn_done <= 1'b1;
        if (syn_active) begin
          syn_record <= record_of(syn_number);
          if (error_mb_wanted >= 0 && (syn_number == error_mb_wanted || syn_number == error_mb_wanted + 2)) begin
            syn_error <= 1'b1;
          end
          syn_number <= syn_number + 1;
        end
      end
      if (rec_countdown == 0) begin
        rec_done <= 1'b1;
        if (rec_active && rec_record.mb_x + rec_record.mb_y * pic_width_mbs == ref_error_mb) begin
          ref_error <= 1'b1;
        end
      end
      if (dbk_countdown == 0) begin
        dbk_done <= 1'b1;
      end
      if (syn_countdown >= 0) syn_countdown <= syn_countdown - 1;
      if (rec_countdown >= 0) rec_countdown <= rec_countdown - 1;
      if (dbk_countdown >= 0) dbk_countdown <= dbk_countdown - 1;
    end
  end

  always @(posedge clk) begin
    out_empty <= ($urandom_range(3, 0) != 0);
  end

  // Step checker
  int step_count;
  int pass_index;
  int rec_number;
  int dbk_number;
  int held_syn;
  int next_syn;
  int held_rec;
  logic held_rec_buffer;
  logic held_syn_bank;
  mb_record_t held_rec_record;
  int done_cycle;
  int overhead_max;
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && dut.state == dut.RUN && !step_start && syn_done && rec_done && dbk_done && done_cycle < 0) begin
      done_cycle <= cycle;
    end
    if (step_start) begin
      if (done_cycle >= 0 && cycle - done_cycle > overhead_max) overhead_max <= cycle - done_cycle;
      done_cycle <= -1;
    end
  end

  task automatic check_step(input int width, input int height);
    int expected_x;
    int expected_y;
    int expected_kind;
    int total;
    total = width * height;
    if (step_count < 2) begin
      if (dbk_active) fail($sformatf("deblocking active in fill step %0d", step_count));
    end else begin
      expected_x = pass_index % (width + 1);
      expected_y = pass_index / (width + 1);
      expected_kind = (expected_x == width ? 1 : 0) + (expected_y == height ? 2 : 0);
      if (!dbk_active || dbk_x != expected_x || dbk_y != expected_y || dbk_kind != expected_kind) begin
        fail($sformatf("step %0d: pass %0d,%0d kind %0d active %0b, expected %0d,%0d kind %0d",
                       step_count, dbk_x, dbk_y, dbk_kind, dbk_active, expected_x, expected_y, expected_kind));
      end
      pass_index++;
    end

    if (dbk_active && dbk_kind != PASS_NORMAL) begin
      if (syn_active || rec_active) fail("syntax or reconstruction active in a flush step");
      return;
    end

    // A normal or fill step advances every MB by one stage
    if (dbk_active) begin
      if (held_rec < 0) fail("normal pass with no reconstructed MB");
      if (dbk_x + dbk_y * width != held_rec) fail($sformatf("pass on MB %0d,%0d, expected MB %0d", dbk_x, dbk_y, held_rec));
      if (!same_record(dbk_record, record_of(held_rec))) fail("deblocking record differs");
      if (dbk_mb_buffer != held_rec_buffer) fail("deblocking buffer is not the one written");
      dbk_number++;
    end
    if (rec_active) begin
      if (held_syn < 0) fail("reconstruction with no received MB");
      if (rec_record.mb_x + rec_record.mb_y * width != held_syn) fail("reconstruction record position");
      if (!same_record(rec_record, record_of(held_syn))) fail("reconstruction record differs");
      if (rec_coef_bank != held_syn_bank) fail("coefficient bank is not the one written");
      if (dbk_active && rec_mb_buffer == dbk_mb_buffer) fail("MB buffers collide");
      rec_number++;
    end
    if (!rec_active && held_syn >= 0) fail("received MB skipped by the reconstruction stage");
    if (!dbk_active && held_rec >= 0) fail("reconstructed MB skipped by the deblocking stage");
    held_rec        = rec_active ? held_syn : -1;
    held_rec_buffer = rec_mb_buffer;
    if (syn_active) begin
      held_syn      = next_syn;
      held_syn_bank = syn_bank;
      next_syn++;
      if (held_syn >= total) fail("syntax stage receives more MBs than the picture has");
    end else begin
      held_syn = -1;
    end
  endtask

  task automatic run_picture(input int width, input int height, input int syntax_error_at, input int reference_error_at);
    int limit;
    int expected_error_mb;
    bit expected_syntax;
    bit expected_reference;
    bit in_range;
    $display("picture %0dx%0d, syntax error at %0d, reference error at %0d", width, height, syntax_error_at, reference_error_at);
    in_range        = width >= 1 && width <= 80 && height >= 1 && height <= 45;
    error_mb_wanted = syntax_error_at;
    ref_error_mb    = reference_error_at;
    syn_number      = 0;
    step_count      = 0;
    pass_index      = 0;
    rec_number      = 0;
    dbk_number      = 0;
    held_syn        = -1;
    held_rec        = -1;
    next_syn        = 0;
    done_cycle      = -1;

    // Hand over the configuration
    @(posedge clk);
    cfg_width_mbs  <= 7'(width);
    cfg_height_mbs <= 6'(height);
    @(posedge clk);
    cfg_req <= 1'b1;
    limit = 0;
    while (!cfg_ack && limit < 100) begin
      @(posedge clk);
      limit++;
    end
    if (!cfg_ack) fail("no configuration acknowledge");
    cfg_req <= 1'b0;

    // Follow the steps until the status request
    limit = 0;
    while (!status_req && limit < 200000) begin
      @(posedge clk);
      if (step_start) begin
        check_step(width, height);
        step_count++;
      end
      if (picture_start && !in_range) fail("picture started with an out-of-range size");
      limit++;
    end
    if (!status_req) fail("no status request");

    expected_syntax    = in_range && syntax_error_at >= 0 && syntax_error_at < width * height;
    expected_reference = in_range && reference_error_at >= 0 && reference_error_at < width * height;
    expected_error_mb  = expected_syntax ? syntax_error_at : 0;
    if (in_range) begin
      if (step_count != 2 + (width + 1) * (height + 1)) fail($sformatf("%0d steps", step_count));
      if (rec_number != width * height || dbk_number != width * height) fail("MB count of the stages");
      if (!status_picture_done || status_size_error) fail("status is not PICTURE_DONE");
      if (status_mb_count != 13'(width * height)) fail($sformatf("MB count %0d", status_mb_count));
      if (status_syntax_error != expected_syntax) fail("SYNTAX_ERROR");
      if (status_error_mb != 13'(expected_error_mb)) fail($sformatf("syntax error MB %0d", status_error_mb));
      if (status_reference_error != expected_reference) fail("REFERENCE_ERROR");
      if (picture_active) fail("picture still active at its status");
    end else begin
      if (status_picture_done || !status_size_error) fail("status is not SIZE_ERROR");
      if (step_count != 0) fail("steps run for an out-of-range size");
    end

    // Finish the status handshake
    repeat ($urandom_range(3, 0)) @(posedge clk);
    status_ack <= 1'b1;
    while (status_req) @(posedge clk);
    status_ack <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    overhead_max = 0;
    cycle        = 0;
    syn_done     = 1'b0;
    rec_done     = 1'b0;
    dbk_done     = 1'b0;
    syn_error    = 1'b0;
    ref_error    = 1'b0;
    syn_record   = '0;
    out_empty    = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    run_picture(1, 1, -1, -1);
    run_picture(3, 2, 1, 4);
    run_picture(1, 4, 0, -1);
    run_picture(5, 1, -1, 2);
    run_picture(4, 3, 7, -1);
    run_picture(0, 3, -1, -1);
    run_picture(81, 3, -1, -1);
    run_picture(4, 0, -1, -1);
    run_picture(4, 46, -1, -1);
    run_picture(80, 2, 159, 100);
    run_picture(2, 45, 30, 89);
    max_delay = 0;
    run_picture(6, 4, -1, -1);
    $display("FIGURE step_overhead_cycles %0d", overhead_max);
    if (overhead_max > 2) fail("step overhead above 2 cycles");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
