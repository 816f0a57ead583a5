// APB registers and crossing testbench

`timescale 1ns/1ps

module apb_registers_tb;
  import rv40_pkg::*;

  localparam real CORE_PERIOD = 7.5;
  localparam real APB_PERIOD  = 20.0;
  localparam real RESET_MIN   = 160.0;

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_PICTURE_SIZE     = 12'h008;
  localparam logic [11:0] ADDR_STATUS           = 12'h00C;
  localparam logic [11:0] ADDR_INTERRUPT_STATUS = 12'h010;
  localparam logic [11:0] ADDR_INTERRUPT_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_MB_COUNT         = 12'h018;
  localparam logic [11:0] ADDR_SYNTAX_ERROR_MB  = 12'h01C;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic apb_presetn_pin = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Overlapping resets with the APB reset ending first: CORE_RESET stays 0 while the core is still in reset and
  // after both have ended. A core reset that begins from the second APB cycle after the APB reset's release has
  // taken effect still raises it
  task automatic overlap_test();
    logic [31:0] value;
    $display("overlapping resets, the APB reset ending first");
    for (int offset = 1; offset <= 5; offset++) begin
      apb_write(ADDR_INTERRUPT_STATUS, 32'h1F, 1'b0);
      apb_check(ADDR_INTERRUPT_STATUS, 32'h0, 1'b0);
      rst_n_pin <= 1'b0;
      apb_idle(offset);
      apb_presetn_pin <= 1'b0;
      #(RESET_MIN);
      apb_presetn_pin <= 1'b1;
      access_after_apb_reset();
      apb_write(ADDR_INTERRUPT_ENABLE, 32'h10, 1'b0);
      for (int read = 0; read < 8; read++) begin
        apb_read(ADDR_INTERRUPT_STATUS, value);
        if (value != 32'd0) fail($sformatf("overlap at %0d APB cycles, read %0d in the core reset: INTERRUPT_STATUS 0x%02h",
                                           offset, read, value));
      end
      apb_check(ADDR_STATUS, 32'h2, 1'b0);
      rst_n_pin <= 1'b1;
      apb_idle(12);
      apb_check(ADDR_STATUS, 32'h0, 1'b0);
      apb_check(ADDR_INTERRUPT_STATUS, 32'h0, 1'b0);
      if (irq) fail($sformatf("overlap at %0d APB cycles: irq after both resets", offset));
      apb_write(ADDR_INTERRUPT_ENABLE, 32'h0, 1'b0);
    end
    for (int delay = 1; delay <= 4; delay++) begin
      apb_presetn_pin <= 1'b0;
      #(RESET_MIN);
      apb_presetn_pin <= 1'b1;
      @(posedge apb_rst_n);
      apb_idle(delay);
      rst_n_pin <= 1'b0;
      #(RESET_MIN);
      rst_n_pin <= 1'b1;
      apb_idle(12);
      apb_check(ADDR_INTERRUPT_STATUS, 32'h10, 1'b0);
      apb_write(ADDR_INTERRUPT_STATUS, 32'h10, 1'b0);
    end
    normal_picture(1, 1, "overlapping resets");
  endtask

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Resets as the block builds them
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n_pin),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn_pin),
    .test_mode   (1'b0),
    .rst_n       (apb_rst_n)
  );

  // APB bus
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Crossing
  logic        cfg_req;
  logic [6:0]  cfg_width_mbs;
  logic [5:0]  cfg_height_mbs;
  logic        cfg_ack;
  logic        status_req;
  logic        status_ack;
  logic        status_picture_done;
  logic        status_size_error;
  logic        status_syntax_error;
  logic        status_reference_error;
  logic [12:0] status_mb_count;
  logic [12:0] status_error_mb;

  // Core-side step signals
  logic        picture_start;
  logic        picture_active;
  logic [6:0]  pic_width_mbs;
  logic [5:0]  pic_height_mbs;
  logic        step_start;
  logic        syn_active;
  logic        syn_bank;
  logic        syn_done;
  mb_record_t  syn_record;
  logic        rec_active;
  mb_record_t  rec_record;
  logic        rec_coef_bank;
  logic        rec_mb_buffer;
  logic        rec_done;
  logic        dbk_active;
  logic [1:0]  dbk_kind;
  logic [6:0]  dbk_x;
  logic [5:0]  dbk_y;
  logic        dbk_mb_buffer;
  mb_record_t  dbk_record;
  logic        dbk_done;

  apb_registers dut (
    .apb_pclk               (apb_pclk),
    .apb_rst_n              (apb_rst_n),
    .scan_en                (1'b0),
    .apb_psel               (psel),
    .apb_penable            (penable),
    .apb_pwrite             (pwrite),
    .apb_paddr              (paddr),
    .apb_pwdata             (pwdata),
    .apb_prdata             (prdata),
    .apb_pready             (pready),
    .apb_pslverr            (pslverr),
    .irq                    (irq),
    .core_rst_n             (core_rst_n),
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
    .status_error_mb        (status_error_mb)
  );

  mb_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (1'b0),
    .apb_rst_n              (apb_rst_n),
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
    .syn_error              (1'b0),
    .rec_active             (rec_active),
    .rec_record             (rec_record),
    .rec_coef_bank          (rec_coef_bank),
    .rec_mb_buffer          (rec_mb_buffer),
    .rec_done               (rec_done),
    .ref_error              (1'b0),
    .dbk_active             (dbk_active),
    .dbk_kind               (dbk_kind),
    .dbk_x                  (dbk_x),
    .dbk_y                  (dbk_y),
    .dbk_mb_buffer          (dbk_mb_buffer),
    .dbk_record             (dbk_record),
    .dbk_done               (dbk_done),
    .out_empty              (1'b1)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Stage stand-ins: every stage finishes a few cycles after the step starts
  int stage_delay = 2;
  int countdown;

  assign syn_record = '0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      syn_done  <= 1'b0;
      rec_done  <= 1'b0;
      dbk_done  <= 1'b0;
      countdown <= -1;
    end else if (step_start) begin
      syn_done  <= 1'b0;
      rec_done  <= 1'b0;
      dbk_done  <= 1'b0;
      countdown <= $urandom_range(stage_delay, 0);
    end else if (countdown == 0) begin
      syn_done  <= 1'b1;
      rec_done  <= 1'b1;
      dbk_done  <= 1'b1;
      countdown <= -1;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
    end
  end

  // Picture sizes that software has written, the only sizes a picture may start with
  int programmed_width = -1;
  int programmed_height = -1;
  int pictures_started = 0;

  always @(posedge clk) begin
    if (checking && core_rst_n && picture_start) begin
      pictures_started++;
      if (pic_width_mbs != programmed_width || pic_height_mbs != programmed_height) begin
        fail($sformatf("picture started at %0dx%0d, programmed %0dx%0d",
                       pic_width_mbs, pic_height_mbs, programmed_width, programmed_height));
      end
    end
  end

  // MB_COUNT holds nothing but 0 or the count of a size that was programmed
  bit counts_programmed [8192];
  bit checking = 1'b0;

  always @(posedge apb_pclk) begin
    if (programmed_width >= 0) counts_programmed[programmed_width * programmed_height] = 1'b1;
    if (checking && apb_rst_n && dut.mb_count != 0 && !counts_programmed[dut.mb_count]) begin
      fail($sformatf("MB_COUNT %0d", dut.mb_count));
    end
  end

  // APB transfers, driven just after the clock edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge apb_pclk);
    #1;
    penable <= 1'b1;
    @(posedge apb_pclk);
    while (!pready) @(posedge apb_pclk);
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== error_expected) fail($sformatf("write 0x%03h: pslverr %0b, expected %0b", address, error, error_expected));
    if (address == ADDR_PICTURE_SIZE && !error) begin
      programmed_width  = data[6:0];
      programmed_height = data[13:8];
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (value !== expected || error !== error_expected) begin
      fail($sformatf("read 0x%03h: 0x%08h pslverr %0b, expected 0x%08h pslverr %0b",
                     address, value, error, expected, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #1;
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] value;
    int          count;
    count = 0;
    value = 32'd1;
    while (value[0] && count < limit) begin
      apb_read(ADDR_STATUS, value);
      count++;
    end
    if (value[0]) fail($sformatf("BUSY stuck after %s", what));
  endtask

  // One whole picture through both handshakes
  task automatic normal_picture(input int width, input int height, input string what);
    logic [31:0] value;
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1F, 1'b0);
    apb_write(ADDR_PICTURE_SIZE, {18'd0, 6'(height), 1'b0, 7'(width)}, 1'b0);
    apb_write(ADDR_CONTROL, 32'd1, 1'b0);
    wait_not_busy(2000, what);
    apb_read(ADDR_INTERRUPT_STATUS, value);
    if (value[3:0] != 4'b0001) fail($sformatf("%s: INTERRUPT_STATUS 0x%02h after a picture", what, value));
    apb_check(ADDR_MB_COUNT, 32'(width * height), 1'b0);
  endtask

  // Phases that the sweep's resets land in
  int hits_configuration = 0;
  int hits_picture = 0;
  int hits_status = 0;
  int hits_idle = 0;

  task automatic pulse_resets(input bit core, input bit apb, input real length);
    if (cfg_req || cfg_ack) hits_configuration++;
    else if (status_req || status_ack) hits_status++;
    else if (picture_active) hits_picture++;
    else hits_idle++;
    if (core) rst_n_pin <= 1'b0;
    if (apb) apb_presetn_pin <= 1'b0;
    #(length);
    rst_n_pin       <= 1'b1;
    apb_presetn_pin <= 1'b1;
  endtask

  // First access in the cycle after the APB reset release has taken effect
  task automatic access_after_apb_reset();
    @(posedge apb_rst_n);
    #1;
    apb_check(ADDR_ID, 32'h5256_3430, 1'b0);
  endtask

  task automatic register_tests();
    logic [31:0] value;
    logic        error;
    $display("register access");
    apb_check(ADDR_ID, 32'h5256_3430, 1'b0);
    apb_check(ADDR_STATUS, 32'd0, 1'b0);
    apb_write(ADDR_PICTURE_SIZE, 32'hFFFF_FFFF, 1'b0);
    apb_check(ADDR_PICTURE_SIZE, 32'h0000_3F7F, 1'b0);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'hFFFF_FFFF, 1'b0);
    apb_check(ADDR_INTERRUPT_ENABLE, 32'h0000_001F, 1'b0);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0000_0000, 1'b0);
    apb_check(ADDR_CONTROL, 32'd0, 1'b0);

    // Unmapped addresses and read-only registers
    apb_check(12'h020, 32'd0, 1'b1);
    apb_check(12'hFFC, 32'd0, 1'b1);
    apb_check(12'h002, 32'd0, 1'b1);
    apb_check(12'h00A, 32'd0, 1'b1);
    apb_write(12'h024, 32'd1, 1'b1);
    apb_write(12'h009, 32'd1, 1'b1);
    apb_write(ADDR_ID, 32'd0, 1'b1);
    apb_write(ADDR_STATUS, 32'd1, 1'b1);
    apb_write(ADDR_MB_COUNT, 32'd5, 1'b1);
    apb_write(ADDR_SYNTAX_ERROR_MB, 32'd5, 1'b1);
    apb_check(ADDR_ID, 32'h5256_3430, 1'b0);
    apb_check(ADDR_MB_COUNT, 32'd0, 1'b0);
    apb_check(ADDR_STATUS, 32'd0, 1'b0);

    // Picture with interrupt, locked registers and W1C
    $display("picture with interrupt");
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_0203, 1'b0);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0000_0001, 1'b0);
    stage_delay = 12;
    apb_write(ADDR_CONTROL, 32'd1, 1'b0);
    apb_check(ADDR_STATUS, 32'd1, 1'b0);
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_0101, 1'b1);
    apb_write(ADDR_CONTROL, 32'd1, 1'b1);
    apb_write(ADDR_CONTROL, 32'd0, 1'b1);
    apb_check(ADDR_PICTURE_SIZE, 32'h0000_0203, 1'b0);
    if (irq) fail("irq before the picture ends");
    fork
      begin
        @(posedge irq);
      end
      begin
        #20us;
        fail("no interrupt for the picture");
      end
    join_any
    disable fork;
    stage_delay = 2;
    apb_idle(1);
    apb_check(ADDR_INTERRUPT_STATUS, 32'h1, 1'b0);
    apb_check(ADDR_STATUS, 32'd0, 1'b0);
    apb_check(ADDR_MB_COUNT, 32'd6, 1'b0);
    apb_check(ADDR_SYNTAX_ERROR_MB, 32'd0, 1'b0);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1E, 1'b0);
    apb_check(ADDR_INTERRUPT_STATUS, 32'h1, 1'b0);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1, 1'b0);
    apb_check(ADDR_INTERRUPT_STATUS, 32'h0, 1'b0);
    apb_idle(1);
    if (irq) fail("irq after W1C");

    // The event wins over a W1C in its own cycle
    $display("event against W1C");
    apb_write(ADDR_CONTROL, 32'd1, 1'b0);
    while (!(dut.status_state == dut.STATUS_CONFIRM && dut.confirm_count == 2'd1)) begin
      @(posedge apb_pclk);
      #1;
    end
    apb_access(1'b1, ADDR_INTERRUPT_STATUS, 32'h1, value, error);
    apb_check(ADDR_INTERRUPT_STATUS, 32'h1, 1'b0);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1, 1'b0);

    // Out-of-range sizes
    $display("size errors");
    for (int i = 0; i < 5; i++) begin
      logic [31:0] sizes [5];
      int          started;
      sizes   = '{32'h0000_0000, 32'h0000_0100, 32'h0000_0151, 32'h0000_2E01, 32'h0000_0001};
      started = pictures_started;
      apb_write(ADDR_PICTURE_SIZE, sizes[i], 1'b0);
      apb_write(ADDR_CONTROL, 32'd1, 1'b0);
      wait_not_busy(200, "a size error");
      apb_check(ADDR_INTERRUPT_STATUS, 32'h2, 1'b0);
      apb_check(ADDR_MB_COUNT, 32'd0, 1'b0);
      apb_write(ADDR_INTERRUPT_STATUS, 32'h2, 1'b0);
      if (pictures_started != started) fail("picture started with an out-of-range size");
    end
    normal_picture(80, 1, "size errors");
  endtask

  // Core reset alone during a picture
  task automatic core_reset_test();
    logic [31:0] value;
    $display("core reset alone");
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1F, 1'b0);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h10, 1'b0);
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_0404, 1'b0);
    stage_delay = 10;
    apb_write(ADDR_CONTROL, 32'd1, 1'b0);
    apb_idle(20);
    fork
      pulse_resets(1'b1, 1'b0, RESET_MIN);
      begin
        apb_idle(6);
        apb_check(ADDR_STATUS, 32'h2, 1'b0);
        if (!irq) fail("no CORE_RESET interrupt");
      end
    join
    stage_delay = 2;
    apb_idle(6);
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    apb_check(ADDR_INTERRUPT_STATUS, 32'h10, 1'b0);
    apb_check(ADDR_PICTURE_SIZE, 32'h0000_0404, 1'b0);
    apb_check(ADDR_INTERRUPT_ENABLE, 32'h10, 1'b0);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h10, 1'b0);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0, 1'b0);
    normal_picture(4, 4, "a core reset");
  endtask

  // APB reset alone during a picture: the picture ends, and its status is dropped
  task automatic apb_reset_test();
    int status_requests;
    $display("APB reset alone");
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_0505, 1'b0);
    stage_delay = 10;
    apb_write(ADDR_CONTROL, 32'd1, 1'b0);
    apb_idle(10);
    if (!picture_active) fail("picture not running");
    fork
      pulse_resets(1'b0, 1'b1, RESET_MIN);
      begin
        #(APB_PERIOD * 3);
        if (pready) fail("pready high during the APB reset");
      end
      access_after_apb_reset();
    join
    apb_check(ADDR_PICTURE_SIZE, 32'h0, 1'b0);
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    status_requests = 0;
    fork
      begin
        while (picture_active) begin
          @(posedge clk);
          if (status_req) status_requests++;
        end
        repeat (20) @(posedge clk);
      end
    join
    if (status_requests != 0) fail("status of a picture sent after an APB reset");
    apb_check(ADDR_INTERRUPT_STATUS, 32'h0, 1'b0);
    apb_check(ADDR_MB_COUNT, 32'h0, 1'b0);
    stage_delay = 2;
    normal_picture(2, 3, "an APB reset");
  endtask

  // Resets of minimum length at every core cycle of a picture's handshakes
  task automatic sweep(input bit core, input bit apb, input int offsets);
    logic [31:0] value;
    string       name;
    name = core && apb ? "both resets" : core ? "core reset" : "APB reset";
    $display("%s at each of %0d offsets", name, offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      apb_write(ADDR_INTERRUPT_STATUS, 32'h1F, 1'b0);
      apb_write(ADDR_PICTURE_SIZE, 32'h0000_0101, 1'b0);
      apb_write(ADDR_CONTROL, 32'd1, 1'b0);
      #(offset * CORE_PERIOD + 0.9 * (offset % 3));
      fork
        pulse_resets(core, apb, RESET_MIN);
        begin
          if (apb) access_after_apb_reset();
        end
      join
      apb_idle(8);
      apb_read(ADDR_STATUS, value);
      if (core && value[0]) fail($sformatf("%s at offset %0d: BUSY after the reset", name, offset));
      if (core && !apb) begin
        apb_read(ADDR_INTERRUPT_STATUS, value);
        if (!value[4]) fail($sformatf("core reset at offset %0d: no CORE_RESET", offset));
      end
      if (apb) begin
        apb_read(ADDR_PICTURE_SIZE, value);
        if (value != 32'd0) fail($sformatf("%s at offset %0d: PICTURE_SIZE kept", name, offset));
      end
      normal_picture(1, 2, $sformatf("%s at offset %0d", name, offset));
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    #(RESET_MIN);
    rst_n_pin <= 1'b1;
    fork
      begin
        #(APB_PERIOD);
        apb_presetn_pin <= 1'b1;
      end
      access_after_apb_reset();
    join
    checking = 1'b1;

    register_tests();
    core_reset_test();
    apb_reset_test();
    overlap_test();
    hits_configuration = 0;
    hits_picture       = 0;
    hits_status        = 0;
    hits_idle          = 0;
    sweep(1'b1, 1'b0, 80);
    sweep(1'b0, 1'b1, 80);
    sweep(1'b1, 1'b1, 80);
    $display("sweep resets during the configuration handshake %0d, the picture %0d, the status handshake %0d, idle %0d",
             hits_configuration, hits_picture, hits_status, hits_idle);
    if (hits_configuration == 0 || hits_picture == 0 || hits_status == 0) fail("sweep missed a phase");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
