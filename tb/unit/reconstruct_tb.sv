// Reconstruction stage testbench

`timescale 1ns/1ps

module reconstruct_tb;
  import rv40_pkg::*;

  localparam real CORE_PERIOD = 7.5;
  localparam int  MAX_W = 6;
  localparam int  MAX_H = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Step control
  logic              picture_start = 1'b0;
  logic              step_start = 1'b0;
  logic              rec_active = 1'b0;
  mb_record_t        rec_record = '0;
  logic              rec_mb_buffer = 1'b0;
  logic [6:0]        pic_width_mbs = 7'd1;
  logic [5:0]        pic_height_mbs = 6'd1;
  logic              rec_done;

  // Residuals, prediction, intra predictor
  logic              res_valid = 1'b0;
  logic              res_ready;
  logic [4:0]        res_block = 5'd0;
  logic [15:0][8:0]  res_data = '0;
  logic              interp_done = 1'b0;
  logic              pred_wr_en = 1'b0;
  logic [5:0]        pred_wr_addr = 6'd0;
  logic [63:0]       pred_wr_data = 64'd0;
  logic [7:0]        pred_wr_mask = 8'd0;
  logic              intra_start;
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
  logic              ires_ready = 1'b0;
  logic [4:0]        ires_block;
  logic [15:0][8:0]  ires_data;
  logic              irec_valid = 1'b0;
  logic              irec_ready;
  logic [4:0]        irec_block = 5'd0;
  logic [15:0][7:0]  irec_data = '0;

  // Memory ports
  logic              mbr_en;
  logic              mbr_we;
  logic [5:0]        mbr_addr;
  logic [63:0]       mbr_wdata;
  logic [7:0]        mbr_wmask;
  logic [63:0]       mbr_bit_mask;

  // One mask bit a pixel, as the MB buffer's wrapper joins it to 8 mask pins
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      mbr_bit_mask[8 * n +: 8] = {8{mbr_wmask[n]}};
    end
  end
  logic [63:0]       mb_buffer0_rdata;
  logic [63:0]       mb_buffer1_rdata;
  logic              above_luma_en;
  logic              above_luma_we;
  logic [7:0]        above_luma_addr;
  logic [63:0]       above_luma_wdata;
  logic [63:0]       above_luma_rdata;
  logic              above_chroma_en;
  logic              above_chroma_we;
  logic [7:0]        above_chroma_addr;
  logic [63:0]       above_chroma_wdata;
  logic [63:0]       above_chroma_rdata;

  reconstruct dut (.*, .scan_en(1'b0));

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Single-port memories with the macros' one-cycle read
  logic [63:0] mb_memory [2][64];
  logic [63:0] above_luma_memory [256];
  logic [63:0] above_chroma_memory [256];

  always @(posedge clk) begin
    if (mbr_en) begin
      if (mbr_we) begin
        mb_memory[rec_mb_buffer][mbr_addr] <= (mb_memory[rec_mb_buffer][mbr_addr] & ~mbr_bit_mask) | (mbr_wdata & mbr_bit_mask);
      end else if (rec_mb_buffer) begin
        mb_buffer1_rdata <= mb_memory[1][mbr_addr];
      end else begin
        mb_buffer0_rdata <= mb_memory[0][mbr_addr];
      end
    end
    if (above_luma_en) begin
      if (above_luma_we) above_luma_memory[above_luma_addr] <= above_luma_wdata;
      else above_luma_rdata <= above_luma_memory[above_luma_addr];
    end
    if (above_chroma_en) begin
      if (above_chroma_we) above_chroma_memory[above_chroma_addr] <= above_chroma_wdata;
      else above_chroma_rdata <= above_chroma_memory[above_chroma_addr];
    end
  end

  // Reconstructed picture as the reference sees it: plane 0 luma, 1 Cb, 2 Cr
  int picture [3][MAX_H * 16][MAX_W * 16];

  // Current MB
  int current_x;
  int current_y;
  int width;
  int height;
  int mb_number;
  bit current_intra;
  int residual [24][16];
  int prediction [48][8];
  bit res_stall;
  bit pred_stall;
  bit predictor_stall;

  function automatic int clip(input int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic int intra_prediction(input int block, input int index);
    return (block * 37 + index * 11 + mb_number * 5) & 255;
  endfunction

  // Position of pixel index of block b in the MB buffer: word and byte
  function automatic int block_word(input int block, input int row);
    if (block < 16) return 2 * (4 * (block / 4) + row) + (block % 4) / 2;
    return 32 + 8 * ((block - 16) / 4) + 4 * (((block - 16) % 4) / 2) + row;
  endfunction

  function automatic int block_byte(input int block, input int column);
    return 4 * (block % 2) + column;
  endfunction

  // Transform stand-in: 24 blocks in order, with gaps, presented from a queue
  logic [4:0]       queue_block [$];
  logic [15:0][8:0] queue_data [$];

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      res_valid <= 1'b0;
    end else if (!res_valid && queue_block.size() > 0 && (!res_stall || $urandom_range(3, 0) == 0)) begin
      res_valid <= 1'b1;
      res_block <= queue_block.pop_front();
      res_data  <= queue_data.pop_front();
    end
  end

  task automatic send_residuals();
    logic [15:0][8:0] value;
    for (int block = 0; block < 24; block++) begin
      for (int index = 0; index < 16; index++) begin
        residual[block][index] = $urandom_range(3, 0) == 0 ? int'($urandom_range(511, 0)) - 256 : int'($urandom_range(60, 0)) - 30;
        value[index]           = 9'(residual[block][index]);
      end
      queue_block.push_back(5'(block));
      queue_data.push_back(value);
    end
    @(posedge clk);
    while (queue_block.size() > 0 || res_valid) @(posedge clk);
  endtask

  // Interpolator stand-in: the whole prediction in half-word writes, then interp_done
  int interp_done_cycle;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic send_prediction();
    repeat ($urandom_range(20, 1)) @(posedge clk);
    if (!current_intra) begin
      for (int word = 0; word < 48; word++) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) prediction[word][byte_index] = $urandom_range(255, 0);
        for (int half = 0; half < 2; half++) begin
          while (pred_stall && $urandom_range(2, 0) == 0) begin
            pred_wr_en <= 1'b0;
            @(posedge clk);
          end
          pred_wr_en   <= 1'b1;
          pred_wr_addr <= 6'(word);
          pred_wr_mask <= half ? 8'hF0 : 8'h0F;
          for (int byte_index = 0; byte_index < 8; byte_index++) begin
            pred_wr_data[8 * byte_index +: 8] <= ((byte_index / 4) == half) ? 8'(prediction[word][byte_index]) : 8'($urandom);
          end
          @(posedge clk);
        end
      end
      pred_wr_en <= 1'b0;
      @(posedge clk);
    end
    interp_done       <= 1'b1;
    interp_done_cycle  = cycle;
  endtask

  // Expected context from the reference picture
  function automatic int pixel(input int plane, input int row, input int column);
    return picture[plane][row][column];
  endfunction

  task automatic check_context();
    int size;
    if (avail_left !== (current_x > 0) || avail_above !== (current_y > 0) ||
        avail_above_left !== (current_x > 0 && current_y > 0) ||
        avail_above_right !== (current_y > 0 && current_x < width - 1)) begin
      fail($sformatf("MB %0d,%0d: availability %0b%0b%0b%0b", current_x, current_y,
                     avail_left, avail_above, avail_above_left, avail_above_right));
    end
    for (int plane = 0; plane < 3; plane++) begin
      size = plane == 0 ? 16 : 8;
      for (int i = 0; i < size; i++) begin
        int above_value;
        int left_value;
        above_value = plane == 0 ? ctx_above_luma[i] : plane == 1 ? ctx_above_cb[i] : ctx_above_cr[i];
        left_value  = plane == 0 ? ctx_left_luma[i] : plane == 1 ? ctx_left_cb[i] : ctx_left_cr[i];
        if (current_y > 0 && above_value != pixel(plane, size * current_y - 1, size * current_x + i)) begin
          fail($sformatf("MB %0d,%0d plane %0d: above pixel %0d", current_x, current_y, plane, i));
        end
        if (current_x > 0 && left_value != pixel(plane, size * current_y + i, size * current_x - 1)) begin
          fail($sformatf("MB %0d,%0d plane %0d: left pixel %0d", current_x, current_y, plane, i));
        end
      end
      if (current_x > 0 && current_y > 0) begin
        int corner;
        corner = plane == 0 ? ctx_above_left_luma : plane == 1 ? ctx_above_left_cb : ctx_above_left_cr;
        if (corner != pixel(plane, size * current_y - 1, size * current_x - 1)) begin
          fail($sformatf("MB %0d,%0d plane %0d: above-left pixel", current_x, current_y, plane));
        end
      end
    end
    if (current_y > 0 && current_x < width - 1) begin
      for (int i = 0; i < 4; i++) begin
        if (ctx_above_right_luma[i] != pixel(0, 16 * current_y - 1, 16 * current_x + 16 + i)) begin
          fail($sformatf("MB %0d,%0d: above-right pixel %0d", current_x, current_y, i));
        end
        if (ctx_above_right_cb[i] != pixel(1, 8 * current_y - 1, 8 * current_x + 8 + i) ||
            ctx_above_right_cr[i] != pixel(2, 8 * current_y - 1, 8 * current_x + 8 + i)) begin
          fail($sformatf("MB %0d,%0d: above-right chroma pixel %0d", current_x, current_y, i));
        end
      end
    end
  endtask

  // Intra predictor stand-in
  logic [15:0][7:0] context_snapshot;
  bit               context_seen;
  int               next_intra_block;

  bit checking = 1'b0;

  always @(posedge clk) begin
    ires_ready <= !irec_valid && (!predictor_stall || $urandom_range(1, 0) == 1);
    if (checking && intra_start) begin
      if (!current_intra) fail("intra_start for an inter MB");
      check_context();
      context_snapshot <= ctx_left_luma;
      context_seen     <= 1'b1;
      next_intra_block <= 0;
    end
    if (irec_valid && irec_ready) begin
      irec_valid <= 1'b0;
    end
    if (checking && ires_valid && ires_ready) begin
      if (!context_seen) fail("residual handed to the predictor before intra_start");
      if (ctx_left_luma != context_snapshot) fail("left context changed during the MB");
      if (ires_block != 5'(next_intra_block)) fail($sformatf("intra block %0d, expected %0d", ires_block, next_intra_block));
      next_intra_block <= next_intra_block + 1;
      irec_valid <= 1'b1;
      irec_block <= ires_block;
      for (int index = 0; index < 16; index++) begin
        irec_data[index] <= 8'(clip(intra_prediction(ires_block, index) + $signed(ires_data[index])));
      end
      ires_ready <= 1'b0;
    end
  end

  // Expected MB and its checks
  logic [63:0] expected_words [48];
  logic [63:0] finished_words [48];
  logic        finished_buffer;
  bit          finished_valid;

  task automatic expect_mb();
    for (int word = 0; word < 48; word++) expected_words[word] = 64'd0;
    for (int block = 0; block < 24; block++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          int word;
          int byte_index;
          int value;
          int plane;
          int size;
          word       = block_word(block, row);
          byte_index = block_byte(block, column);
          if (current_intra) value = clip(intra_prediction(block, 4 * row + column) + residual[block][4 * row + column]);
          else value = clip(prediction[word][byte_index] + residual[block][4 * row + column]);
          expected_words[word][8 * byte_index +: 8] = 8'(value);
          plane = block < 16 ? 0 : block < 20 ? 1 : 2;
          size  = plane == 0 ? 16 : 8;
          if (plane == 0) begin
            picture[0][16 * current_y + 4 * (block / 4) + row][16 * current_x + 4 * (block % 4) + column] = value;
          end else begin
            picture[plane][8 * current_y + 4 * (((block - 16) % 4) / 2) + row][8 * current_x + 4 * ((block - 16) % 2) + column] = value;
          end
        end
      end
    end
  endtask

  task automatic check_mb();
    for (int word = 0; word < 48; word++) begin
      if (mb_memory[rec_mb_buffer][word] !== expected_words[word]) begin
        fail($sformatf("MB %0d,%0d word %0d: 0x%016h, expected 0x%016h", current_x, current_y, word,
                       mb_memory[rec_mb_buffer][word], expected_words[word]));
      end
    end
    if (above_luma_memory[2 * current_x] !== expected_words[30] || above_luma_memory[2 * current_x + 1] !== expected_words[31] ||
        above_chroma_memory[current_x] !== expected_words[39] || above_chroma_memory[80 + current_x] !== expected_words[47]) begin
      fail($sformatf("MB %0d,%0d: bottom rows in the above-row buffers", current_x, current_y));
    end
    if (finished_valid) begin
      for (int word = 0; word < 48; word++) begin
        if (mb_memory[finished_buffer][word] !== finished_words[word]) fail("the other MB buffer was written");
      end
    end
    finished_words  = expected_words;
    finished_buffer = rec_mb_buffer;
    finished_valid  = 1'b1;
  endtask

  // One step of the sequencer
  int inter_cycles_max = 0;
  int intra_cycles_max = 0;

  task automatic wait_done(output int limit);
    limit = 0;
    while (!(rec_done && !step_start) && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
  endtask

  task automatic run_step(input bit active, input int x, input int y, input logic [2:0] mb_type);
    int start_cycle;
    int limit;
    @(posedge clk);
    step_start  <= 1'b1;
    rec_active  <= active;
    interp_done <= 1'b0;
    if (active) begin
      current_x          = x;
      current_y          = y;
      current_intra      = mb_type == MB_INTRA4X4 || mb_type == MB_INTRA16X16 || mb_type > MB_SKIP;
      rec_record.mb_x    <= 7'(x);
      rec_record.mb_y    <= 6'(y);
      rec_record.mb_type <= mb_type;
      rec_record.qp      <= 5'($urandom);
      rec_mb_buffer      <= ~rec_mb_buffer;
      context_seen        = 1'b0;
    end
    @(posedge clk);
    step_start  <= 1'b0;
    start_cycle  = cycle;
    if (active) begin
      fork
        send_residuals();
        send_prediction();
        wait_done(limit);
      join
    end else begin
      wait_done(limit);
    end
    if (!rec_done) fail("no rec_done");
    if (!active) begin
      if (limit > 2) fail("rec_done late in an idle step");
      return;
    end
    if (current_intra && !context_seen) fail("no intra_start for an intra MB");
    expect_mb();
    check_mb();
    if (current_intra) begin
      if (cycle - start_cycle > intra_cycles_max) intra_cycles_max = cycle - start_cycle;
    end else if (!res_stall && cycle - interp_done_cycle > inter_cycles_max) begin
      inter_cycles_max = cycle - interp_done_cycle;
    end
    mb_number++;
  endtask

  task automatic run_picture(input int picture_width, input int picture_height, input int intra_share, input bit stalls);
    $display("picture %0dx%0d, intra share %0d%%, stalls %0b", picture_width, picture_height, intra_share, stalls);
    width           = picture_width;
    height          = picture_height;
    res_stall       = stalls;
    pred_stall      = stalls;
    predictor_stall = stalls;
    pic_width_mbs   <= 7'(width);
    pic_height_mbs  <= 6'(height);
    @(posedge clk);
    picture_start <= 1'b1;
    @(posedge clk);
    picture_start <= 1'b0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        logic [2:0] mb_type;
        if ($urandom_range(99, 0) < intra_share) mb_type = 3'($urandom_range(1, 0)) | ($urandom_range(4, 0) == 0 ? 3'd6 : 3'd0);
        else mb_type = 3'($urandom_range(5, 2));
        run_step(1'b1, x, y, mb_type);
        if ($urandom_range(3, 0) == 0 || x == width - 1) run_step(1'b0, 0, 0, 3'd0);
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    mb_number       = 0;
    finished_valid  = 1'b0;
    context_seen    = 1'b0;
    res_stall       = 1'b0;
    pred_stall      = 1'b0;
    predictor_stall = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    run_step(1'b0, 0, 0, 3'd0);

    run_picture(1, 1, 50, 1'b0);
    run_picture(MAX_W, MAX_H, 60, 1'b1);
    run_picture(3, 2, 100, 1'b0);
    run_picture(4, 3, 0, 1'b0);
    run_picture(MAX_W, 2, 50, 1'b0);
    // Intra pictures 1 and 2 MBs wide: each MB's above row is the one that the MB above has just written
    run_picture(1, MAX_H, 100, 1'b0);
    run_picture(2, MAX_H, 100, 1'b1);

    $display("FIGURE inter_pass_cycles %0d", inter_cycles_max);
    $display("FIGURE intra_mb_cycles %0d", intra_cycles_max);
    if (inter_cycles_max > 200) fail("inter pass longer than 200 cycles");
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
