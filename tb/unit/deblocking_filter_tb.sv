// Deblocking filter unit testbench

`timescale 1ns/1ps

module deblocking_filter_tb;

  import rv40_pkg::*;

  localparam int MAX_PASSES = 256;
  localparam int MAX_BEATS = MAX_PASSES * 48;
  localparam int PASS_LIMIT = 760;
  localparam int WATCHDOG_CYCLES = 20000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Step control
  logic        picture_start = 1'b0;
  logic        step_start = 1'b0;
  logic        dbk_active = 1'b0;
  logic [1:0]  dbk_kind = 2'd0;
  logic [6:0]  dbk_x = 7'd0;
  logic [5:0]  dbk_y = 6'd0;
  logic        dbk_mb_buffer = 1'b0;
  mb_record_t  dbk_record;
  logic [6:0]  pic_width_mbs = 7'd1;
  logic [5:0]  pic_height_mbs = 6'd1;
  logic        dbk_done;

  // Memories
  logic        mbd_en;
  logic        mbd_we;
  logic [5:0]  mbd_addr;
  logic [63:0] mbd_wdata;
  logic [7:0]  mbd_wmask;
  logic [63:0] mb_buffer0_rdata;
  logic [63:0] mb_buffer1_rdata;
  logic [5:0]        line_en;
  logic [5:0]        line_we;
  logic [5:0][7:0]   line_addr;
  logic [2:0][63:0]  line_wdata;
  logic [2:0][7:0]   line_wmask;
  logic [5:0][63:0]  line_rdata;

  // Bench side of the MB buffers, as the reconstruction stage
  logic        fill_buffer = 1'b0;
  logic        fill_en = 1'b0;
  logic [5:0]  fill_addr = 6'd0;
  logic [63:0] fill_data = 64'd0;

  // Tiles and pixel stream
  logic        tile_valid;
  logic        tile_ready;
  logic [63:0] tile_data;
  logic        tile_last;
  logic        tile_first;
  logic        out_empty;
  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        pix_tready = 1'b0;

  deblocking_filter u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .picture_start    (picture_start),
    .step_start       (step_start),
    .dbk_active       (dbk_active),
    .dbk_kind         (dbk_kind),
    .dbk_x            (dbk_x),
    .dbk_y            (dbk_y),
    .dbk_mb_buffer    (dbk_mb_buffer),
    .dbk_record       (dbk_record),
    .pic_width_mbs    (pic_width_mbs),
    .pic_height_mbs   (pic_height_mbs),
    .dbk_done         (dbk_done),
    .mbd_en           (mbd_en),
    .mbd_we           (mbd_we),
    .mbd_addr         (mbd_addr),
    .mbd_wdata        (mbd_wdata),
    .mbd_wmask        (mbd_wmask),
    .mb_buffer0_rdata (mb_buffer0_rdata),
    .mb_buffer1_rdata (mb_buffer1_rdata),
    .line_en          (line_en),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .line_wdata       (line_wdata),
    .line_wmask       (line_wmask),
    .line_rdata       (line_rdata),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_data        (tile_data),
    .tile_last        (tile_last),
    .tile_first       (tile_first)
  );

  pixel_output u_pixel_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_first (tile_first),
    .out_empty  (out_empty),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .pix_tready (pix_tready)
  );

  // MB buffers, steered as the top level does
  sram_64x64 u_mb_buffer0 (
    .clk        (clk),
    .enable     (fill_buffer == 1'b0 ? fill_en : mbd_en),
    .write      (fill_buffer == 1'b0 ? fill_en : mbd_we),
    .address    (fill_buffer == 1'b0 ? fill_addr : mbd_addr),
    .write_data (fill_buffer == 1'b0 ? fill_data : mbd_wdata),
    .pixel_mask (fill_buffer == 1'b0 ? 8'hFF : mbd_wmask),
    .read_data  (mb_buffer0_rdata)
  );

  sram_64x64 u_mb_buffer1 (
    .clk        (clk),
    .enable     (fill_buffer == 1'b1 ? fill_en : mbd_en),
    .write      (fill_buffer == 1'b1 ? fill_en : mbd_we),
    .address    (fill_buffer == 1'b1 ? fill_addr : mbd_addr),
    .write_data (fill_buffer == 1'b1 ? fill_data : mbd_wdata),
    .pixel_mask (fill_buffer == 1'b1 ? 8'hFF : mbd_wmask),
    .read_data  (mb_buffer1_rdata)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_line_bank
    sram_256x64 u_line_bank (
      .clk        (clk),
      .enable     (line_en[bank]),
      .write      (line_we[bank]),
      .address    (line_addr[bank]),
      .write_data (line_wdata[bank / 2]),
      .pixel_mask (line_wmask[bank / 2]),
      .read_data  (line_rdata[bank])
    );
  end

  // One picture of vectors
  int          pass_count;
  int          pass_x [MAX_PASSES];
  int          pass_y [MAX_PASSES];
  int          pass_kind [MAX_PASSES];
  int          pass_type [MAX_PASSES];
  int          pass_qp [MAX_PASSES];
  int          pass_cbp [MAX_PASSES];
  logic [63:0] pass_words [MAX_PASSES][48];
  logic [63:0] expect_data [MAX_BEATS];
  logic        expect_last [MAX_BEATS];
  logic        expect_first [MAX_BEATS];
  int          expect_count;
  int          picture_width;
  int          picture_height;

  task automatic read_case(input string path);
    int    file;
    string line;
    string keyword;
    int    a;
    int    b;
    int    c;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    pass_count = 0;
    expect_count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", keyword));
      if (keyword == "picture") begin
        void'($sscanf(line, "%s %d %d", keyword, picture_width, picture_height));
      end else if (keyword == "pass") begin
        void'($sscanf(line, "%s %d %d %d", keyword, a, b, c));
        pass_x[pass_count] = a;
        pass_y[pass_count] = b;
        pass_kind[pass_count] = c;
        pass_type[pass_count] = 0;
        pass_qp[pass_count] = 0;
        pass_cbp[pass_count] = 0;
        pass_count++;
      end else if (keyword == "record") begin
        void'($sscanf(line, "%s %d %d %h", keyword, a, b, c));
        pass_type[pass_count - 1] = a;
        pass_qp[pass_count - 1] = b;
        pass_cbp[pass_count - 1] = c;
      end else if (keyword == "mb") begin
        void'($sscanf(line, "%s %d %h", keyword, a, word));
        pass_words[pass_count - 1][a] = word;
      end else if (keyword == "tile") begin
        void'($sscanf(line, "%s %d %h %d %d", keyword, a, word, b, c));
        expect_data[expect_count] = word;
        expect_last[expect_count] = b[0];
        expect_first[expect_count] = c[0];
        expect_count++;
      end
    end
    $fclose(file);
  endtask

  // Pixel stream check
  int   beat_index;
  int   beat_errors;
  int   stall_percent;
  logic held_valid;
  logic [65:0] held_beat;

  always @(posedge clk) begin
    if (rst_n && pix_tvalid && pix_tready) begin
      if (beat_index >= expect_count) begin
        $error("unexpected beat %0d", beat_index);
        beat_errors++;
      end else if (pix_tdata !== expect_data[beat_index] || pix_tlast !== expect_last[beat_index]
                   || pix_tuser !== expect_first[beat_index]) begin
        if (beat_errors < 10) begin
          $display("MISMATCH pass %0d beat %0d: got %h last %0d user %0d, expected %h last %0d user %0d",
                   beat_index / 48, beat_index % 48, pix_tdata, pix_tlast, pix_tuser,
                   expect_data[beat_index], expect_last[beat_index], expect_first[beat_index]);
        end
        beat_errors++;
      end
      beat_index++;
    end
    if (rst_n && held_valid && held_beat !== {pix_tuser, pix_tlast, pix_tdata}) begin
      $error("pixel beat changed while pix_tready was low");
      beat_errors++;
    end
    held_valid <= rst_n && pix_tvalid && !pix_tready;
    held_beat <= {pix_tuser, pix_tlast, pix_tdata};
    // Stall mode 100 drops pix_tready every other cycle, so that every tile beat meets back-pressure
    if (stall_percent == 100) begin
      pix_tready <= !pix_tready;
    end else begin
      pix_tready <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Write one MB into a buffer through its port
  task automatic fill(input logic buffer, input int pass);
    fill_buffer <= buffer;
    for (int n = 0; n < 48; n++) begin
      @(posedge clk);
      fill_en <= 1'b1;
      fill_addr <= 6'(n);
      fill_data <= pass_words[pass][n];
    end
    @(posedge clk);
    fill_en <= 1'b0;
    fill_buffer <= !buffer;
  endtask

  // Run the passes of the loaded picture
  int worst_cycles;
  int case_errors;

  task automatic run_case(input string name);
    int   cycles;
    logic buffer;
    int   start_index;
    buffer = 1'b0;
    beat_index = 0;
    beat_errors = 0;
    pic_width_mbs <= 7'(picture_width);
    pic_height_mbs <= 6'(picture_height);
    @(posedge clk);
    picture_start <= 1'b1;
    @(posedge clk);
    picture_start <= 1'b0;
    for (int p = 0; p < pass_count; p++) begin
      if (pass_kind[p] == 0) begin
        buffer = !buffer;
        fill(buffer, p);
      end
      dbk_x <= 7'(pass_x[p]);
      dbk_y <= 6'(pass_y[p]);
      dbk_kind <= 2'(pass_kind[p]);
      dbk_mb_buffer <= buffer;
      dbk_active <= 1'b1;
      dbk_record <= '0;
      dbk_record.mb_type <= 3'(pass_type[p]);
      dbk_record.qp <= 5'(pass_qp[p]);
      dbk_record.cbp <= 24'(pass_cbp[p]);
      dbk_record.mb_x <= 7'(pass_x[p]);
      dbk_record.mb_y <= 6'(pass_y[p]);
      @(posedge clk);
      step_start <= 1'b1;
      @(posedge clk);
      step_start <= 1'b0;
      cycles = 0;

      // Sample after the edge, once the outputs have settled
      #1;
      while (!dbk_done) begin
        @(posedge clk);
        #1;
        cycles++;
        if (cycles > WATCHDOG_CYCLES) begin
          $fatal(1, "%s pass %0d (%0d, %0d) does not finish", name, p, pass_x[p], pass_y[p]);
        end
      end
      if (stall_percent == 0 && cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (stall_percent == 0 && cycles > PASS_LIMIT) begin
        $error("%s pass (%0d, %0d) took %0d cycles", name, pass_x[p], pass_y[p], cycles);
        beat_errors++;
      end

      // Insert a step without a pass, which must be done at once
      if (p % 5 == 2) begin
        dbk_active <= 1'b0;
        step_start <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;
        @(posedge clk);
        #1;
        if (!dbk_done) begin
          $error("inactive step not done at once");
          beat_errors++;
        end
      end
    end
    start_index = 0;
    while (!out_empty && start_index < 1000) begin
      @(posedge clk);
      start_index++;
    end
    if (beat_index != expect_count) begin
      $error("%s: %0d beats of %0d", name, beat_index, expect_count);
      beat_errors++;
    end
    case_errors = beat_errors;
  endtask

  // Run the loaded picture into the middle of one pass, then assert the reset for a few cycles
  task automatic reset_in_pass(input int reset_pass, input int reset_cycle);
    logic buffer;
    buffer = 1'b0;
    beat_index = 0;
    beat_errors = 0;
    pic_width_mbs <= 7'(picture_width);
    pic_height_mbs <= 6'(picture_height);
    @(posedge clk);
    picture_start <= 1'b1;
    @(posedge clk);
    picture_start <= 1'b0;
    for (int p = 0; p <= reset_pass; p++) begin
      if (pass_kind[p] == 0) begin
        buffer = !buffer;
        fill(buffer, p);
      end
      dbk_x <= 7'(pass_x[p]);
      dbk_y <= 6'(pass_y[p]);
      dbk_kind <= 2'(pass_kind[p]);
      dbk_mb_buffer <= buffer;
      dbk_active <= 1'b1;
      dbk_record <= '0;
      dbk_record.mb_type <= 3'(pass_type[p]);
      dbk_record.qp <= 5'(pass_qp[p]);
      dbk_record.cbp <= 24'(pass_cbp[p]);
      @(posedge clk);
      step_start <= 1'b1;
      @(posedge clk);
      step_start <= 1'b0;
      if (p == reset_pass) begin
        repeat (reset_cycle) @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
      end else begin
        #1;
        while (!dbk_done) begin
          @(posedge clk);
          #1;
        end
      end
    end
  endtask

  // Cases
  initial begin
    string folder;
    string index_path;
    string line;
    string name;
    int    index_file;
    int    passed;
    int    failed;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_deblock";
    end
    index_path = {folder, "/index.txt"};
    passed = 0;
    failed = 0;
    worst_cycles = 0;
    stall_percent = 0;
    dbk_record = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    index_file = $fopen(index_path, "r");
    if (index_file == 0) begin
      $fatal(1, "cannot open %s", index_path);
    end
    while ($fgets(line, index_file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "case %s", name));
      read_case({folder, "/", name});
      for (int mode = 0; mode < 4; mode++) begin
        stall_percent = mode == 3 ? 100 : mode * 40 + (mode == 2 ? 5 : 0);
        run_case(name);
        if (case_errors == 0) begin
          passed++;
          $display("PASS %s, %0d passes, %0d beats, stall %0d%%", name, pass_count, expect_count, stall_percent);
        end else begin
          failed++;
          $display("FAIL %s, stall %0d%%, %0d errors", name, stall_percent, case_errors);
        end
      end
    end
    $fclose(index_file);

    // A core reset in the middle of a pass, in the lane's busiest part, then the whole picture again
    read_case({folder, "/w3h2_mixed.txt"});
    for (int reset_cycle = 40; reset_cycle <= 640; reset_cycle += 150) begin
      stall_percent = 40;
      reset_in_pass(7, reset_cycle);
      case_errors = beat_errors;
      if (case_errors == 0) begin
        run_case("w3h2_mixed.txt after a reset");
      end
      if (case_errors == 0) begin
        passed++;
        $display("PASS w3h2_mixed.txt after a reset %0d cycles into pass 7", reset_cycle);
      end else begin
        failed++;
        $display("FAIL w3h2_mixed.txt after a reset %0d cycles into pass 7, %0d errors", reset_cycle, case_errors);
      end
    end
    $display("FIGURE dbk_pass_cycles %0d", worst_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("deblocking filter bench failed");
    end
    $finish;
  end

endmodule

// Behavioural model of the kit's clock gate for simulation
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
