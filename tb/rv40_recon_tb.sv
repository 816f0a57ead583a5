// rv40_recon testbench

`timescale 1ns/1ps

module rv40_recon_tb;

  // Register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_PICTURE_SIZE     = 12'h008;
  localparam logic [11:0] ADDR_STATUS           = 12'h00C;
  localparam logic [11:0] ADDR_INTERRUPT_STATUS = 12'h010;
  localparam logic [11:0] ADDR_INTERRUPT_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_MB_COUNT         = 12'h018;
  localparam logic [11:0] ADDR_SYNTAX_ERROR_MB  = 12'h01C;

  localparam logic [31:0] ID_VALUE         = 32'h52563430;
  localparam logic [31:0] PICTURE_DONE     = 32'h01;
  localparam logic [31:0] SIZE_ERROR       = 32'h02;
  localparam logic [31:0] CORE_RESET       = 32'h10;
  localparam logic [31:0] STATUS_BUSY      = 32'h01;
  localparam logic [31:0] STATUS_IN_RESET  = 32'h02;

  // Depths cover the 80x2 picture
  localparam int SYN_DEPTH = 8192;
  localparam int REF_DEPTH = 32768;
  localparam int PIX_DEPTH = 16384;
  localparam int TILE_DEPTH = 4096;

  // Minimum reset length, 8 periods of the 20 ns APB clock
  localparam real RESET_NS = 160.0;
  localparam real APB_PERIOD_NS = 20.0;

  localparam int WATCHDOG_CYCLES = 40000;

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the APB clock off the core clock's grid
  initial begin
    #3.1;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // Design under test
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic [63:0] syn_tdata = '0;
  logic        syn_tvalid = 1'b0;
  logic        syn_tlast = 1'b0;
  logic        syn_tready;
  logic [63:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic        ref_tlast = 1'b0;
  logic        ref_tready;
  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        pix_tready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;

  rv40_recon dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .syn_tdata   (syn_tdata),
    .syn_tvalid  (syn_tvalid),
    .syn_tlast   (syn_tlast),
    .syn_tready  (syn_tready),
    .ref_tdata   (ref_tdata),
    .ref_tvalid  (ref_tvalid),
    .ref_tlast   (ref_tlast),
    .ref_tready  (ref_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .pix_tready  (pix_tready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Case data
  string       cases_dir;
  string       test_name;
  string       case_name;
  logic [31:0] meta [9];
  logic [64:0] syn_mem [SYN_DEPTH];
  logic [64:0] ref_mem [REF_DEPTH];
  logic [65:0] pix_mem [PIX_DEPTH];
  int          width_mbs = 1;
  int          height_mbs = 1;
  int          syn_count = 0;
  int          ref_count = 0;
  int          pix_count = 0;
  logic [31:0] expected_interrupts;
  logic [31:0] expected_mb_count;
  logic [31:0] expected_error_mb;
  bit          compare_pixels = 1'b1;

  // Stream state
  int          syn_sent = 0;
  int          ref_sent = 0;
  int          pix_received = 0;
  bit          syn_junk = 1'b0;
  bit          ref_junk = 1'b0;
  bit          ports_open = 1'b0;
  bit          syn_restart = 1'b0;
  bit          ref_restart = 1'b0;
  bit          between_pictures = 1'b1;
  bit          streams_on = 1'b0;
  bit          monitor_armed = 1'b0;
  int          syn_gap_percent = 0;
  int          ref_gap_percent = 0;
  int          pix_stall_percent = 0;
  int          max_run = 4;
  longint      cycle = 0;
  longint      last_progress = 0;
  longint      tile_end_cycle [TILE_DEPTH];
  int          pictures_passed = 0;

  // Report and stop
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("[%0t] case %s: %s", $realtime, case_name, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // Load one case from its folder
  task automatic load_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    case_name = name;
    $readmemh({folder, "/meta.hex"}, meta);
    width_mbs = meta[0];
    height_mbs = meta[1];
    syn_count = meta[2];
    ref_count = meta[3];
    pix_count = meta[4];
    expected_interrupts = meta[5];
    expected_mb_count = meta[6];
    expected_error_mb = meta[7];
    compare_pixels = meta[8][0];
    if (syn_count > SYN_DEPTH || ref_count > REF_DEPTH || pix_count > PIX_DEPTH || syn_count == 0) begin
      fail($sformatf("case %s missing or too large for the testbench", name));
    end
    $readmemh({folder, "/syn.hex"}, syn_mem, 0, syn_count - 1);
    if (ref_count > 0) begin
      $readmemh({folder, "/ref.hex"}, ref_mem, 0, ref_count - 1);
    end
    $readmemh({folder, "/pix.hex"}, pix_mem, 0, pix_count - 1);
    syn_sent = 0;
    ref_sent = 0;
    pix_received = 0;
    syn_restart = 1'b1;
    ref_restart = 1'b1;
    $display("[%0t] case %s: %0dx%0d MBs, %0d syntax, %0d reference, %0d pixel beats",
             $realtime, name, width_mbs, height_mbs, syn_count, ref_count, pix_count);
  endtask

  // Choose the next cycle's valid or ready with runs of random length
  function automatic bit next_enable(input int percent_off, inout int run_left, inout bit state);
    if (percent_off == 0) begin
      state = 1'b1;
      run_left = 0;
    end else if (run_left > 0) begin
      run_left--;
    end else begin
      state = ($urandom_range(99) >= percent_off);
      run_left = $urandom_range(max_run - 1);
    end
    return state;
  endfunction

  // Cycle counter
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Syntax source
  int syn_run = 0;
  bit syn_on = 1'b0;

  always @(posedge clk) begin
    if (syn_tvalid && syn_tready) begin
      last_progress = cycle;
      if (!ports_open) begin
        fail("syntax beat accepted while no picture is started");
      end
      if (syn_junk) begin
        fail($sformatf("syntax beat accepted after the picture's last beat (%0d beats)", syn_count));
      end
      syn_sent++;
    end
    if (!rst_n || !streams_on) begin
      syn_tvalid <= 1'b0;
      syn_junk = 1'b0;
    end else if (syn_tvalid && !syn_tready && !syn_restart && !(syn_junk && syn_sent < syn_count)) begin
      // Hold the beat until it is taken
    end else if (syn_sent < syn_count) begin
      syn_junk = 1'b0;
      syn_restart = 1'b0;
      if (next_enable(syn_gap_percent, syn_run, syn_on)) begin
        syn_tvalid <= 1'b1;
        {syn_tlast, syn_tdata} <= syn_mem[syn_sent];
      end else begin
        syn_tvalid <= 1'b0;
      end
    end else begin
      // Offer a stray beat that must never be taken
      syn_junk = 1'b1;
      syn_tvalid <= 1'b1;
      syn_tlast <= 1'b1;
      syn_tdata <= 64'h0;
    end
  end

  // Reference source
  int ref_run = 0;
  bit ref_on = 1'b0;

  always @(posedge clk) begin
    if (ref_tvalid && ref_tready) begin
      last_progress = cycle;
      if (!ports_open) begin
        fail("reference beat accepted while no picture is started");
      end
      if (ref_junk) begin
        fail("reference beat accepted between pictures");
      end
      ref_sent++;
    end
    if (!rst_n || !streams_on) begin
      ref_tvalid <= 1'b0;
      ref_junk = 1'b0;
    end else if (ref_tvalid && !ref_tready && !ref_restart && !(ref_junk && (ref_sent < ref_count || !between_pictures))) begin
      // Hold the beat until it is taken
    end else if (ref_sent < ref_count) begin
      ref_junk = 1'b0;
      ref_restart = 1'b0;
      if (next_enable(ref_gap_percent, ref_run, ref_on)) begin
        ref_tvalid <= 1'b1;
        {ref_tlast, ref_tdata} <= ref_mem[ref_sent];
      end else begin
        ref_tvalid <= 1'b0;
      end
    end else if (between_pictures) begin
      ref_junk = 1'b1;
      ref_tvalid <= 1'b1;
      ref_tlast <= 1'b1;
      ref_tdata <= 64'h0;
    end else begin
      ref_junk = 1'b0;
      ref_tvalid <= 1'b0;
    end
  end

  // Pixel sink and checker
  int pix_run = 0;
  bit pix_on = 1'b0;
  logic [65:0] pix_expected;
  logic        pix_held = 1'b0;
  logic [65:0] pix_held_beat;
  int          tile_number;
  int          tile_beat;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      last_progress = cycle;
      if (!ports_open) begin
        fail("pixel beat sent while no picture is started");
      end
      if (pix_received >= pix_count) begin
        fail($sformatf("pixel beat %0d beyond the picture's %0d", pix_received, pix_count));
      end
      pix_expected = pix_mem[pix_received];
      tile_number = pix_received / 48;
      tile_beat = pix_received % 48;
      if (!compare_pixels) begin
        pix_expected[63:0] = pix_tdata;
      end
      if ({pix_tuser, pix_tlast, pix_tdata} !== pix_expected) begin
        fail($sformatf("pixel beat %0d (tile %0d,%0d beat %0d): got tuser %b tlast %b tdata %016h, expected tuser %b tlast %b tdata %016h",
                       pix_received, tile_number % (width_mbs + 1), tile_number / (width_mbs + 1), tile_beat,
                       pix_tuser, pix_tlast, pix_tdata, pix_expected[65], pix_expected[64], pix_expected[63:0]));
      end
      if (pix_tlast && tile_number < TILE_DEPTH) begin
        tile_end_cycle[tile_number] = cycle;
      end
      pix_received++;
    end
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= next_enable(pix_stall_percent, pix_run, pix_on);
    end
  end

  // Check that a held pixel beat stays unchanged
  always @(posedge clk) begin
    if (rst_n && pix_held) begin
      if (!pix_tvalid) begin
        fail("pix_tvalid fell before the beat was taken");
      end
      if ({pix_tuser, pix_tlast, pix_tdata} !== pix_held_beat) begin
        fail("pixel beat changed while pix_tready was low");
      end
    end
    pix_held <= rst_n && pix_tvalid && !pix_tready;
    pix_held_beat <= {pix_tuser, pix_tlast, pix_tdata};
  end

  // Check the stream ports during core reset
  always @(posedge clk) begin
    if (monitor_armed && !rst_n) begin
      if (syn_tready !== 1'b0 || ref_tready !== 1'b0 || pix_tvalid !== 1'b0) begin
        fail($sformatf("stream port active in core reset: syn_tready %b ref_tready %b pix_tvalid %b",
                       syn_tready, ref_tready, pix_tvalid));
      end
    end
  end

  // Check the APB outputs during APB reset
  always @(posedge apb_pclk) begin
    if (monitor_armed && !apb_presetn) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_pready high in APB reset");
      end
      if (irq !== 1'b0) begin
        fail("irq high in APB reset");
      end
    end
  end

  // Watchdog on stream progress
  bit expect_progress = 1'b0;

  always @(posedge clk) begin
    if (!expect_progress) begin
      last_progress = cycle;
    end else if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no stream beat for %0d cycles (syntax %0d of %0d, reference %0d of %0d, pixel %0d of %0d)",
                     WATCHDOG_CYCLES, syn_sent, syn_count, ref_sent, ref_count, pix_received, pix_count));
    end
  end

  // APB master, one process so that the access is built only once
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_at_once;
  bit          apb_request_other;
  logic [31:0] apb_result_data;
  logic        apb_result_error;
  event        apb_request;
  event        apb_done;

  initial begin : apb_master
    forever begin
      @(apb_request);

      // Drive 1 ns after an edge and sample 1 ns before one
      if (!apb_request_at_once) begin
        @(posedge apb_pclk);
        #1;
      end
      apb_psel = !apb_request_other;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : $urandom();
      @(posedge apb_pclk);
      #1;
      apb_penable = 1'b1;
      #(APB_PERIOD_NS - 2.0);
      if (!apb_request_other && apb_pready !== 1'b1) begin
        fail($sformatf("APB %s of 0x%03h: apb_pready is %b in the access phase",
                       apb_request_write ? "write" : "read", apb_request_address, apb_pready));
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      if (!apb_request_other && ($isunknown(apb_pslverr) || (!apb_request_write && $isunknown(apb_prdata)))) begin
        fail($sformatf("APB access to 0x%03h: unknown read data or pslverr", apb_request_address));
      end
      @(posedge apb_pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      -> apb_done;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input bit at_once,
                            input bit other = 1'b0);
    apb_request_write = write;
    apb_request_other = other;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_at_once = at_once;
    -> apb_request;
    @(apb_done);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0,
                           input bit at_once = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, value, unused, error, at_once);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %s to 0x%03h: pslverr %b, expected %b", hex32(value), address, error, expect_error));
    end
  endtask

  // Write to another slave of the bus: apb_penable rises with apb_psel low
  task automatic apb_write_other(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, value, unused, error, 1'b0, 1'b1);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0,
                          input bit at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error, at_once);
    if (error !== expect_error) begin
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF,
                            input bit at_once = 1'b0);
    logic [31:0] value;
    apb_read(address, value, 1'b0, at_once);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %s, expected %s (mask %s)", address, hex32(value), hex32(expected), hex32(mask)));
    end
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // Wait for a condition on the register side with a limit
  task automatic wait_status_clear(input logic [31:0] mask, input int limit);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, value);
      if ((value & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("STATUS still %s after %0d reads", hex32(value), limit));
  endtask

  task automatic wait_interrupt(input logic [31:0] bits, input int apb_cycles);
    logic [31:0] value;
    for (int i = 0; i < apb_cycles; i += 3) begin
      apb_read(ADDR_INTERRUPT_STATUS, value);
      if ((value & bits) == bits) begin
        return;
      end
    end
    fail($sformatf("INTERRUPT_STATUS %s, waited for %s", hex32(value), hex32(bits)));
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Resets
  task automatic assert_resets(input bit core, input bit apb);
    realtime start;
    logic [31:0] value;
    start = $realtime;
    if (core) begin
      rst_n = 1'b0;
      ports_open = 1'b0;
      expect_progress = 1'b0;
      syn_sent = 0;
      ref_sent = 0;
      pix_received = 0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if (core && apb) begin
      $display("[%0t] assert both resets", $realtime);
    end else if (core) begin
      $display("[%0t] assert core reset", $realtime);
    end else begin
      $display("[%0t] assert APB reset", $realtime);
    end

    // Read CORE_IN_RESET while the core alone is held
    if (core && !apb) begin
      repeat (3) @(posedge apb_pclk);
      apb_read(ADDR_STATUS, value);
      if (value[1] !== 1'b1) begin
        fail($sformatf("STATUS %s in core reset, CORE_IN_RESET expected", hex32(value)));
      end
    end
    #(start + RESET_NS - $realtime);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("[%0t] release reset", $realtime);
  endtask

  // Serve an APB access in the first cycle after the APB reset takes effect
  task automatic first_access_after_apb_reset();
    repeat (2) @(posedge apb_pclk);
    #1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
  endtask

  // Serve an APB access in the first APB cycle after the core reset
  task automatic first_access_after_core_reset();
    logic [31:0] value;
    @(posedge apb_pclk);
    #1;
    apb_read(ADDR_STATUS, value, 1'b0, 1'b1);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS %s after core reset, BUSY expected low", hex32(value)));
    end
  endtask

  // Start the loaded picture
  task automatic start_picture(input bit enable_streams = 1'b1);
    apb_write(ADDR_PICTURE_SIZE, {18'd0, height_mbs[5:0], 1'b0, width_mbs[6:0]});
    between_pictures = 1'b0;
    streams_on = enable_streams;
    ports_open = 1'b1;
    expect_progress = enable_streams;
    apb_write(ADDR_CONTROL, 32'h1);
  endtask

  // Wait for the last pixel beat and the status
  task automatic finish_picture(input bit check_status = 1'b1);
    longint limit;
    limit = cycle + 64 * longint'(pix_count + 1000) * (pix_stall_percent + 10);
    while (pix_received < pix_count || syn_sent < syn_count || ref_sent < ref_count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("picture takes too long");
      end
    end
    expect_progress = 1'b0;
    if (check_status) begin
      wait_interrupt(PICTURE_DONE, 400);
      apb_expect(ADDR_INTERRUPT_STATUS, expected_interrupts, ~CORE_RESET);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_BUSY);
      apb_expect(ADDR_MB_COUNT, expected_mb_count);
      apb_expect(ADDR_SYNTAX_ERROR_MB, expected_error_mb);
      apb_write(ADDR_INTERRUPT_STATUS, expected_interrupts);
      apb_expect(ADDR_INTERRUPT_STATUS, 32'h0, ~CORE_RESET);
    end else begin
      wait_status_clear(STATUS_BUSY, 400);
    end
    between_pictures = 1'b1;
    ports_open = 1'b0;
    pictures_passed++;
    $display("[%0t] case %s: %0d pixel beats match, status as expected", $realtime, case_name, pix_count);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_picture();
    finish_picture();
  endtask

  // Check every register and error response
  task automatic test_registers();
    logic [31:0] value;

    // Check reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CONTROL, 32'h0);
    apb_expect(ADDR_PICTURE_SIZE, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_INTERRUPT_STATUS, 32'h0, ~CORE_RESET);
    apb_write(ADDR_INTERRUPT_STATUS, CORE_RESET);
    apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);
    apb_expect(ADDR_INTERRUPT_ENABLE, 32'h0);
    apb_expect(ADDR_MB_COUNT, 32'h0);
    apb_expect(ADDR_SYNTAX_ERROR_MB, 32'h0);
    if (irq !== 1'b0) fail("irq high after reset");

    // Write and read back the RW fields
    apb_write(ADDR_PICTURE_SIZE, 32'hFFFF_FFFF);
    apb_expect(ADDR_PICTURE_SIZE, 32'h0000_3F7F);
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_2D50);
    apb_expect(ADDR_PICTURE_SIZE, 32'h0000_2D50);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_INTERRUPT_ENABLE, 32'h0000_001F);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0000_000A);
    apb_expect(ADDR_INTERRUPT_ENABLE, 32'h0000_000A);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0);

    // Ignore the access phases of another slave's writes
    apb_write_other(ADDR_INTERRUPT_ENABLE, 32'h0000_001F);
    apb_write_other(ADDR_PICTURE_SIZE, 32'h0000_0101);
    apb_write_other(ADDR_CONTROL, 32'h1);
    apb_expect(ADDR_INTERRUPT_ENABLE, 32'h0);
    apb_expect(ADDR_PICTURE_SIZE, 32'h0000_2D50);
    apb_expect(ADDR_STATUS, 32'h0);
    if (irq !== 1'b0) fail("irq high after writes to another slave");

    // Refuse writes to read-only registers
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_MB_COUNT, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_SYNTAX_ERROR_MB, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_MB_COUNT, 32'h0);
    apb_expect(ADDR_SYNTAX_ERROR_MB, 32'h0);

    // Answer unmapped addresses with an error and zero data
    for (int k = 0; k < 5; k++) begin
      logic [11:0] address;
      address = (k == 0) ? 12'h020 : (k == 1) ? 12'h03C : (k == 2) ? 12'h100 : (k == 3) ? 12'h818 : 12'hFFC;
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
      apb_read(address, value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unmapped 0x%03h reads %s", address, hex32(value)));
    end
    apb_expect(ADDR_PICTURE_SIZE, 32'h0000_2D50);
    apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);

    // Refuse configuration writes while BUSY, with the streams held off
    load_case("small");
    start_picture(1'b0);
    wait_core_cycles(20);
    apb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY);
    apb_write(ADDR_PICTURE_SIZE, 32'h0000_0101, 1'b1);
    apb_write(ADDR_CONTROL, 32'h1, 1'b1);
    apb_expect(ADDR_PICTURE_SIZE, {18'd0, height_mbs[5:0], 1'b0, width_mbs[6:0]});
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0);
    streams_on = 1'b1;
    expect_progress = 1'b1;

    // Hold PICTURE_DONE with its interrupt masked, then unmask it
    while (pix_received < pix_count) @(posedge clk);
    expect_progress = 1'b0;
    wait_interrupt(PICTURE_DONE, 400);
    if (irq !== 1'b0) fail("irq high with every interrupt masked");
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h1E);
    apb_idle(2);
    if (irq !== 1'b0) fail("irq high with PICTURE_DONE masked");
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h01);
    apb_idle(2);
    if (irq !== 1'b1) fail("irq low with PICTURE_DONE enabled and set");

    // Clear with a write of one, and only that bit
    apb_write(ADDR_INTERRUPT_STATUS, 32'h0000_001E);
    apb_expect(ADDR_INTERRUPT_STATUS, PICTURE_DONE);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h0);
    apb_expect(ADDR_INTERRUPT_STATUS, PICTURE_DONE);
    apb_expect(ADDR_MB_COUNT, expected_mb_count);
    apb_expect(ADDR_SYNTAX_ERROR_MB, 32'h0);
    apb_write(ADDR_INTERRUPT_STATUS, PICTURE_DONE);
    apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0) fail("irq high after PICTURE_DONE was cleared");
    between_pictures = 1'b1;
    ports_open = 1'b0;
    pictures_passed++;
    $display("[%0t] registers, error responses and interrupt masking pass", $realtime);

    // Raise the interrupt for a second picture
    load_case("tiny");
    start_picture();
    while (pix_received < pix_count) @(posedge clk);
    expect_progress = 1'b0;
    for (int i = 0; i < 200 && irq !== 1'b1; i++) @(posedge apb_pclk);
    if (irq !== 1'b1) fail("irq did not rise for PICTURE_DONE");
    apb_expect(ADDR_INTERRUPT_STATUS, PICTURE_DONE);
    apb_expect(ADDR_MB_COUNT, 32'd1);
    apb_write(ADDR_INTERRUPT_STATUS, PICTURE_DONE);
    apb_idle(2);
    if (irq !== 1'b0) fail("irq stayed high after W1C");
    between_pictures = 1'b1;
    ports_open = 1'b0;
    pictures_passed++;
  endtask

  // Out-of-range sizes start nothing
  task automatic test_size_error();
    logic [6:0] widths [8];
    logic [5:0] heights [8];
    widths = '{7'd0, 7'd1, 7'd81, 7'd1, 7'd0, 7'd127, 7'd80, 7'd81};
    heights = '{6'd1, 6'd0, 6'd1, 6'd46, 6'd0, 6'd63, 6'd46, 6'd45};
    load_case("tiny");
    apb_write(ADDR_INTERRUPT_ENABLE, SIZE_ERROR);
    for (int k = 0; k < 8; k++) begin
      $display("[%0t] size %0dx%0d", $realtime, widths[k], heights[k]);
      streams_on = 1'b1;
      between_pictures = 1'b1;
      ports_open = 1'b0;
      apb_write(ADDR_PICTURE_SIZE, {18'd0, heights[k], 1'b0, widths[k]});
      apb_write(ADDR_CONTROL, 32'h1);
      for (int i = 0; i < 200 && irq !== 1'b1; i++) @(posedge apb_pclk);
      if (irq !== 1'b1) fail($sformatf("no SIZE_ERROR interrupt for %0dx%0d", widths[k], heights[k]));
      apb_expect(ADDR_INTERRUPT_STATUS, SIZE_ERROR);
      wait_status_clear(STATUS_BUSY, 20);

      // Keep the stray beats waiting a while
      wait_core_cycles(300);
      if (syn_sent != 0 || ref_sent != 0 || pix_received != 0) fail("a port moved after SIZE_ERROR");
      apb_write(ADDR_INTERRUPT_STATUS, SIZE_ERROR);
      apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);
    end
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h0);
    $display("[%0t] every out-of-range size raised SIZE_ERROR and nothing moved", $realtime);

    // Decode normally after the errors, at the smallest size
    run_case("tiny");
  endtask

  // Reset in mid-traffic, then restart the picture
  task automatic reset_mid_traffic(input string name, input bit core, input bit apb);
    int after;
    load_case(name);
    apb_write(ADDR_INTERRUPT_ENABLE, 32'h1F);
    start_picture();
    after = $urandom_range(pix_count * 3 / 4);
    while (syn_sent < 2 || pix_received < after) @(posedge clk);
    repeat ($urandom_range(40)) @(posedge clk);
    #($urandom_range(7000) / 1000.0);
    $display("[%0t] reset after %0d syntax, %0d reference, %0d pixel beats", $realtime, syn_sent, ref_sent, pix_received);
    if (core) begin
      expect_progress = 1'b0;
    end
    assert_resets(core, apb);
    recover(name, core, apb, 1'b1);
  endtask

  // Check the registers after a reset and bring the picture to an end
  task automatic recover(input string name, input bit core, input bit apb, input bit running);
    if (apb) begin
      first_access_after_apb_reset();
      apb_expect(ADDR_PICTURE_SIZE, 32'h0);
      apb_expect(ADDR_INTERRUPT_ENABLE, 32'h0);
      apb_expect(ADDR_INTERRUPT_STATUS, 32'h0, core ? ~CORE_RESET : 32'hFFFF_FFFF);
      if (irq !== 1'b0) fail("irq high after APB reset");
      apb_expect(ADDR_MB_COUNT, 32'h0);
      apb_expect(ADDR_SYNTAX_ERROR_MB, 32'h0);
    end else begin
      first_access_after_core_reset();
    end

    if (core) begin
      // Keep the ports closed until the picture is started again
      wait_status_clear(STATUS_IN_RESET | STATUS_BUSY, 20);
      if (!apb) begin
        apb_expect(ADDR_INTERRUPT_STATUS, CORE_RESET, CORE_RESET);
        apb_expect(ADDR_INTERRUPT_ENABLE, 32'h1F);
        apb_expect(ADDR_PICTURE_SIZE, {18'd0, height_mbs[5:0], 1'b0, width_mbs[6:0]});
        if (irq !== 1'b1) fail("irq low with CORE_RESET enabled and set");
      end
      apb_write(ADDR_INTERRUPT_STATUS, 32'h1F);
      apb_write(ADDR_INTERRUPT_ENABLE, 32'h0);
      wait_core_cycles(100);
      run_case(name);
    end else if (running) begin
      // Let the picture run to its end and discard its status
      expect_progress = 1'b1;
      finish_picture(1'b0);
      apb_idle(40);
      apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);
      apb_expect(ADDR_MB_COUNT, 32'h0);
      run_case(name);
    end
  endtask

  // Sweep a reset over the configuration handshake after START
  task automatic sweep_start(input bit core, input bit apb, input int steps, input real step_ns);
    for (int k = 0; k < steps; k++) begin
      load_case("tiny");
      apb_write(ADDR_INTERRUPT_ENABLE, 32'h1F);
      apb_write(ADDR_PICTURE_SIZE, {18'd0, height_mbs[5:0], 1'b0, width_mbs[6:0]});
      between_pictures = 1'b0;
      streams_on = 1'b1;
      ports_open = 1'b1;
      apb_write(ADDR_CONTROL, 32'h1);
      #(1.0 + k * step_ns);
      $display("[%0t] START handshake sweep, step %0d", $realtime, k);
      assert_resets(core, apb);
      if (core) begin
        recover("tiny", core, apb, 1'b0);
      end else begin
        // Find out whether the core took the picture before the reset
        first_access_after_apb_reset();
        wait_core_cycles(1500);
        if (syn_sent > 0 || ref_sent > 0) begin
          $display("[%0t] the core took the picture", $realtime);
          expect_progress = 1'b1;
          finish_picture(1'b0);
          apb_idle(40);
          apb_expect(ADDR_INTERRUPT_STATUS, 32'h0);
          apb_expect(ADDR_MB_COUNT, 32'h0);
        end else begin
          ports_open = 1'b0;
          between_pictures = 1'b1;
          wait_core_cycles(200);
        end
        run_case("tiny");
      end
    end
  endtask

  // Sweep a reset over the status handshake after the last pixel beat
  task automatic sweep_status(input bit core, input bit apb, input int steps, input real step_ns);
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    for (int k = 0; k < steps; k++) begin
      load_case(k % 2 ? "tiny" : "pair");
      apb_write(ADDR_INTERRUPT_ENABLE, 32'h0);
      apb_read(ADDR_MB_COUNT, count_before);
      start_picture();
      while (pix_received < pix_count) @(posedge clk);
      expect_progress = 1'b0;
      #(1.0 + k * step_ns);
      $display("[%0t] status handshake sweep, step %0d", $realtime, k);
      assert_resets(core, apb);
      if (apb) begin
        first_access_after_apb_reset();
      end else begin
        first_access_after_core_reset();
      end
      wait_status_clear(STATUS_IN_RESET | STATUS_BUSY, 20);
      apb_idle(40);

      // Take the status whole or not at all
      apb_read(ADDR_INTERRUPT_STATUS, value);
      apb_read(ADDR_MB_COUNT, count_after);
      if (apb) begin
        if ((value & (core ? ~CORE_RESET : 32'hFFFF_FFFF)) !== 32'h0) begin
          fail($sformatf("INTERRUPT_STATUS %s after APB reset, status not discarded", hex32(value)));
        end
        if (count_after !== 32'h0) fail($sformatf("MB_COUNT %0d after APB reset", count_after));
      end else begin
        if (value[4] !== 1'b1) fail("CORE_RESET not raised");
        if (value[0] && count_after !== expected_mb_count) begin
          fail($sformatf("PICTURE_DONE with MB_COUNT %0d, expected %0d", count_after, expected_mb_count));
        end
        if (!value[0] && count_after !== count_before) begin
          fail($sformatf("MB_COUNT went from %0d to %0d without PICTURE_DONE", count_before, count_after));
        end
        if (value[0]) begin
          $display("[%0t] status taken before the reset", $realtime);
        end else begin
          $display("[%0t] status abandoned", $realtime);
        end
      end
      apb_write(ADDR_INTERRUPT_STATUS, 32'h1F);
      between_pictures = 1'b1;
      ports_open = 1'b0;
      wait_core_cycles(100);
    end
    run_case("tiny");
  endtask

  // Each reset alone or both, in mid-traffic and across both handshakes
  task automatic test_resets(input bit core, input bit apb);
    for (int i = 0; i < 3; i++) begin
      reset_mid_traffic(core && apb ? "b_picture" : "p_picture", core, apb);
    end
    sweep_start(core, apb, 30, period_ns);
    sweep_status(core, apb, 30, period_ns);
    if (core && apb) begin
      test_mode_resets();
    end
  endtask

  // Take both resets straight from the ports in test mode
  task automatic test_mode_resets();
    load_case("tiny");
    test_mode = 1'b1;
    $display("[%0t] test mode on", $realtime);
    assert_resets(1'b1, 1'b1);

    // Serve the access whose setup phase starts at the first APB edge after the release
    @(posedge apb_pclk);
    #1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_write(ADDR_INTERRUPT_STATUS, 32'h1F);
    run_case("tiny");

    // Return to functional mode with the resets inactive
    test_mode = 1'b0;
    $display("[%0t] test mode off", $realtime);
    run_case("pair");
  endtask

  // Sustained worst-case workload and its figure
  task automatic test_workload();
    longint first;
    longint last;
    int measured;
    syn_gap_percent = 0;
    ref_gap_percent = 0;
    pix_stall_percent = 0;
    run_case("workload");

    // Count rows 1 to H-1, each W MB tiles and one right-flush tile
    first = tile_end_cycle[width_mbs];
    last = tile_end_cycle[(height_mbs - 1) * (width_mbs + 1) + width_mbs];
    measured = (height_mbs - 1) * width_mbs;
    $display("[%0t] MB rows 1 to %0d: %0d cycles for %0d MBs", $realtime, height_mbs - 1, last - first, measured);
    $display("FIGURE mb_cycles %0d", (last - first + measured / 2) / measured);
  endtask

  // Pictures of the plain runs, with their stream gaps
  task automatic run_list();
    string names [$];
    case (test_name)
      "intra": names = '{"intra4", "intra16", "intra_mix"};
      "inter": names = '{"p_picture", "small"};
      "bidir": names = '{"b_picture", "stacked"};
      "wide": names = '{"wide"};
      "stall": names = '{"stall", "small"};
      default: names = '{"malformed", "bad_type", "reference_fault", "small"};
    endcase
    for (int i = 0; i < names.size(); i++) begin
      if (test_name == "wide") begin
        syn_gap_percent = 0;
        ref_gap_percent = 0;
        pix_stall_percent = 5;
      end
      if (test_name == "stall") begin
        syn_gap_percent = i ? 80 : 50;
        ref_gap_percent = i ? 20 : 50;
        pix_stall_percent = i ? 90 : 60;
        max_run = i ? 8 : 40;
      end
      run_case(names[i]);
    end
  endtask

  // Run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "intra";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    syn_gap_percent = 10;
    ref_gap_percent = 10;
    pix_stall_percent = 10;
    max_run = 4;
    case_name = "-";
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] test %s, seed %0d, core period %0.3f ns", $realtime, test_name, seed, period_ns);

    // Reset both domains from time zero
    #1;
    assert_resets(1'b1, 1'b1);
    #2;
    monitor_armed = 1'b1;
    repeat (4) @(posedge apb_pclk);

    case (test_name)
      "intra", "inter", "bidir", "wide", "stall", "malformed": run_list();
      "apb": test_registers();
      "size_error": test_size_error();
      "reset_core", "reset_apb", "reset_both": test_resets(test_name != "reset_apb", test_name != "reset_core");
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0t] %0d pictures checked", $realtime, pictures_passed);
    $display("BENCH PASS");
    $finish;
  end

  // Bound the whole run
  initial begin
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 20_000_000;
    #(limit_ns * 1.0);
    fail($sformatf("run exceeds %0d ns", limit_ns));
  end

endmodule
