// Reconstruction and MB buffer writes

module reconstruct
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              rec_active,
  input  mb_record_t        rec_record,
  input  logic              rec_mb_buffer,
  input  logic [6:0]        pic_width_mbs,
  input  logic [5:0]        pic_height_mbs,
  output logic              rec_done,

  // Residual blocks from the inverse transform
  input  logic              res_valid,
  output logic              res_ready,
  input  logic [4:0]        res_block,
  input  logic [15:0][8:0]  res_data,

  // Prediction from the interpolator
  input  logic              interp_done,
  input  logic              pred_wr_en,
  input  logic [5:0]        pred_wr_addr,
  input  logic [63:0]       pred_wr_data,
  input  logic [7:0]        pred_wr_mask,

  // Intra predictor
  output logic              intra_start,
  output logic              avail_left,
  output logic              avail_above,
  output logic              avail_above_right,
  output logic              avail_above_left,
  output logic [15:0][7:0]  ctx_above_luma,
  output logic [3:0][7:0]   ctx_above_right_luma,
  output logic [7:0]        ctx_above_left_luma,
  output logic [15:0][7:0]  ctx_left_luma,
  output logic [7:0][7:0]   ctx_above_cb,
  output logic [7:0][7:0]   ctx_above_cr,
  output logic [3:0][7:0]   ctx_above_right_cb,
  output logic [3:0][7:0]   ctx_above_right_cr,
  output logic [7:0]        ctx_above_left_cb,
  output logic [7:0]        ctx_above_left_cr,
  output logic [7:0][7:0]   ctx_left_cb,
  output logic [7:0][7:0]   ctx_left_cr,
  output logic              ires_valid,
  input  logic              ires_ready,
  output logic [4:0]        ires_block,
  output logic [15:0][8:0]  ires_data,
  input  logic              irec_valid,
  output logic              irec_ready,
  input  logic [4:0]        irec_block,
  input  logic [15:0][7:0]  irec_data,

  // MB buffer port of the reconstruction stage, steered to buffer rec_mb_buffer
  output logic              mbr_en,
  output logic              mbr_we,
  output logic [5:0]        mbr_addr,
  output logic [63:0]       mbr_wdata,
  output logic [7:0]        mbr_wmask,
  input  logic [63:0]       mb_buffer0_rdata,
  input  logic [63:0]       mb_buffer1_rdata,

  // Unfiltered above-row buffers
  output logic              above_luma_en,
  output logic              above_luma_we,
  output logic [7:0]        above_luma_addr,
  output logic [63:0]       above_luma_wdata,
  input  logic [63:0]       above_luma_rdata,
  output logic              above_chroma_en,
  output logic              above_chroma_we,
  output logic [7:0]        above_chroma_addr,
  output logic [63:0]       above_chroma_wdata,
  input  logic [63:0]       above_chroma_rdata
);

  // Each picture starts from the first MB's own step, so no state is cleared here
  logic unused_inputs;
  assign unused_inputs = picture_start | (|pic_height_mbs) | (|rec_record.mv_backward) | (|rec_record.mv_forward) |
                         (|rec_record.intra4_modes) | (|rec_record.chroma_mode) | (|rec_record.luma16_mode) |
                         rec_record.dc_coded | (|rec_record.cbp) | (|rec_record.qp);

  // MB state
  logic        mb_running;
  logic        mb_intra;
  logic [6:0]  mb_x;
  logic [2:0]  context_count;
  logic        context_running;
  logic        context_ready;
  logic        interp_seen;
  logic        last_write;
  logic        last_write_issued;

  // Read data of the macros, registered with no logic in front. Each register is clocked only in the
  // cycle after a read of its own: an MB buffer after this unit's inter read of the buffer that it owns,
  // an above-row buffer after any access (its output changes only then)
  logic [63:0] mb_buffer0_q;
  logic [63:0] mb_buffer1_q;
  logic [63:0] above_luma_q;
  logic [63:0] above_chroma_q;
  logic        read_valid_a;
  logic        read_valid_b;
  logic        read_valid_c;
  logic        above_luma_access_q;
  logic        above_chroma_access_q;
  logic        mb_buffer0_clk;
  logic        mb_buffer1_clk;
  logic        above_luma_clk;
  logic        above_chroma_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_luma_access_q   <= 1'b0;
      above_chroma_access_q <= 1'b0;
    end else begin
      above_luma_access_q   <= above_luma_en;
      above_chroma_access_q <= above_chroma_en;
    end
  end

  clock_gate u_mb_buffer0_gate (
    .clk         (clk),
    .enable      (read_valid_b & ~rec_mb_buffer),
    .test_enable (scan_en),
    .gated_clk   (mb_buffer0_clk)
  );

  clock_gate u_mb_buffer1_gate (
    .clk         (clk),
    .enable      (read_valid_b & rec_mb_buffer),
    .test_enable (scan_en),
    .gated_clk   (mb_buffer1_clk)
  );

  clock_gate u_above_luma_gate (
    .clk         (clk),
    .enable      (above_luma_access_q),
    .test_enable (scan_en),
    .gated_clk   (above_luma_clk)
  );

  clock_gate u_above_chroma_gate (
    .clk         (clk),
    .enable      (above_chroma_access_q),
    .test_enable (scan_en),
    .gated_clk   (above_chroma_clk)
  );

  always_ff @(posedge mb_buffer0_clk) begin
    mb_buffer0_q <= mb_buffer0_rdata;
  end

  always_ff @(posedge mb_buffer1_clk) begin
    mb_buffer1_q <= mb_buffer1_rdata;
  end

  always_ff @(posedge above_luma_clk) begin
    above_luma_q <= above_luma_rdata;
  end

  always_ff @(posedge above_chroma_clk) begin
    above_chroma_q <= above_chroma_rdata;
  end

  // Step and context sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_running        <= 1'b0;
      mb_intra          <= 1'b0;
      mb_x              <= 7'd0;
      context_count     <= 3'd0;
      context_running   <= 1'b0;
      context_ready     <= 1'b0;
      interp_seen       <= 1'b0;
      last_write_issued <= 1'b0;
      rec_done          <= 1'b0;
      intra_start       <= 1'b0;
      avail_left        <= 1'b0;
      avail_above       <= 1'b0;
      avail_above_right <= 1'b0;
      avail_above_left  <= 1'b0;
    end else begin
      intra_start       <= 1'b0;
      last_write_issued <= last_write;

      if (step_start) begin
        mb_running        <= rec_active;
        rec_done          <= ~rec_active;
        mb_intra          <= (rec_record.mb_type == MB_INTRA4X4) | (rec_record.mb_type == MB_INTRA16X16) |
                             (rec_record.mb_type > MB_SKIP);
        mb_x              <= rec_record.mb_x;
        context_count     <= 3'd0;
        context_running   <= rec_active;
        context_ready     <= 1'b0;
        interp_seen       <= 1'b0;
        avail_left        <= (rec_record.mb_x != 7'd0);
        avail_above       <= (rec_record.mb_y != 6'd0);
        avail_above_left  <= (rec_record.mb_x != 7'd0) & (rec_record.mb_y != 6'd0);
        avail_above_right <= (rec_record.mb_y != 6'd0) & (rec_record.mb_x != pic_width_mbs - 7'd1);
      end else begin
        if (interp_done) begin
          interp_seen <= 1'b1;
        end

        // Hand residuals over only after the cycle of intra_start
        if (context_running) begin
          context_count <= context_count + 3'd1;
          if (context_count == 3'd5) begin
            intra_start <= mb_intra;
          end
          if (context_count == 3'd6) begin
            context_running <= 1'b0;
            context_ready   <= 1'b1;
          end
        end

        // Finish once the SRAMs have sampled the MB's last writes
        if (last_write_issued) begin
          mb_running <= 1'b0;
          rec_done   <= 1'b1;
        end
      end
    end
  end

  // Above-row context, luma words 2x, 2x+1, 2x+2 and chroma words x, 80+x, x+1, 81+x
  logic [7:0] luma_word;
  logic [7:0] cb_word;
  logic [7:0] cr_word;
  logic       context_read;

  assign luma_word    = {rec_record.mb_x, 1'b0};
  assign cb_word      = {1'b0, rec_record.mb_x};
  assign cr_word      = {1'b0, rec_record.mb_x} + 8'd80;
  assign context_read = step_start & rec_active & (rec_record.mb_y != 6'd0);

  // Bottom rows of the MB, collected in pairs of blocks for full-word writes
  logic        write_valid;
  logic [4:0]  write_block;
  logic [1:0]  write_row;
  logic [3:0][7:0] write_pixels;
  logic        write_bottom;
  logic [31:0] above_stage;
  logic        above_clk;

  assign write_bottom = write_valid & (write_row == 2'd3) &
                        (write_block[4] ? write_block[1] : (write_block[3:2] == 2'd3));

  clock_gate u_above_stage_gate (
    .clk         (clk),
    .enable      (write_bottom & ~write_block[0]),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_stage <= write_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_luma_en   <= 1'b0;
      above_luma_we   <= 1'b0;
      above_luma_addr <= 8'd0;
      above_chroma_en   <= 1'b0;
      above_chroma_we   <= 1'b0;
      above_chroma_addr <= 8'd0;
    end else begin
      above_luma_en   <= 1'b0;
      above_luma_we   <= 1'b0;
      above_chroma_en <= 1'b0;
      above_chroma_we <= 1'b0;

      if (context_read) begin
        above_luma_en     <= 1'b1;
        above_luma_addr   <= luma_word;
        above_chroma_en   <= 1'b1;
        above_chroma_addr <= cb_word;
      end else if (context_running && context_count == 3'd0 && above_luma_en) begin
        above_luma_en     <= 1'b1;
        above_luma_addr   <= above_luma_addr + 8'd1;
        above_chroma_en   <= 1'b1;
        above_chroma_addr <= cr_word;
      end else if (context_running && context_count == 3'd1 && above_luma_en) begin
        above_luma_en     <= 1'b1;
        above_luma_addr   <= above_luma_addr + 8'd1;
        above_chroma_en   <= 1'b1;
        above_chroma_addr <= cb_word + 8'd1;
      end else if (context_running && context_count == 3'd2 && above_chroma_en) begin
        above_chroma_en   <= 1'b1;
        above_chroma_addr <= cr_word + 8'd1;
      end else if (write_bottom && write_block[0]) begin
        if (write_block[4]) begin
          above_chroma_en   <= 1'b1;
          above_chroma_we   <= 1'b1;
          above_chroma_addr <= write_block[2] ? ({1'b0, mb_x} + 8'd80) : {1'b0, mb_x};
        end else begin
          above_luma_en   <= 1'b1;
          above_luma_we   <= 1'b1;
          above_luma_addr <= {mb_x, write_block[1]};
        end
      end
    end
  end

  // Write data of the above rows, registered with the address, clocked only for an above-row write
  logic [31:0] write_pixels_q;
  logic        write_pixels_clk;

  clock_gate u_write_pixels_gate (
    .clk         (clk),
    .enable      (write_bottom & write_block[0]),
    .test_enable (scan_en),
    .gated_clk   (write_pixels_clk)
  );

  always_ff @(posedge write_pixels_clk) begin
    write_pixels_q <= write_pixels;
  end

  assign above_luma_wdata   = {write_pixels_q, above_stage};
  assign above_chroma_wdata = {write_pixels_q, above_stage};

  // Context registers, one clock gate for each load cycle
  logic context_first_clk;
  logic context_second_clk;
  logic context_right_clk;
  logic context_right_cr_clk;
  logic context_left_clk;

  clock_gate u_context_first_gate (
    .clk         (clk),
    .enable      (context_running & (context_count == 3'd2)),
    .test_enable (scan_en),
    .gated_clk   (context_first_clk)
  );

  clock_gate u_context_second_gate (
    .clk         (clk),
    .enable      (context_running & (context_count == 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (context_second_clk)
  );

  clock_gate u_context_right_gate (
    .clk         (clk),
    .enable      (context_running & (context_count == 3'd4)),
    .test_enable (scan_en),
    .gated_clk   (context_right_clk)
  );

  clock_gate u_context_right_cr_gate (
    .clk         (clk),
    .enable      (context_running & (context_count == 3'd5)),
    .test_enable (scan_en),
    .gated_clk   (context_right_cr_clk)
  );

  clock_gate u_context_left_gate (
    .clk         (clk),
    .enable      (step_start & rec_active),
    .test_enable (scan_en),
    .gated_clk   (context_left_clk)
  );

  logic [7:0][7:0] above_left_half;
  logic [7:0][7:0] above_right_half;

  always_ff @(posedge context_first_clk) begin
    above_left_half <= above_luma_q;
    ctx_above_cb    <= above_chroma_q;
  end

  always_ff @(posedge context_second_clk) begin
    above_right_half <= above_luma_q;
    ctx_above_cr     <= above_chroma_q;
  end

  assign ctx_above_luma = {above_right_half, above_left_half};

  always_ff @(posedge context_right_clk) begin
    ctx_above_right_luma <= above_luma_q[31:0];
    ctx_above_right_cb   <= above_chroma_q[31:0];
  end

  always_ff @(posedge context_right_cr_clk) begin
    ctx_above_right_cr <= above_chroma_q[31:0];
  end

  // The above-left pixels are the last pixels of the previous MB's above row, taken before the new row replaces it
  logic [15:0][7:0] next_left_luma;
  logic [7:0][7:0]  next_left_cb;
  logic [7:0][7:0]  next_left_cr;

  always_ff @(posedge context_left_clk) begin
    ctx_above_left_luma <= ctx_above_luma[15];
    ctx_above_left_cb   <= ctx_above_cb[7];
    ctx_above_left_cr   <= ctx_above_cr[7];
    ctx_left_luma       <= next_left_luma;
    ctx_left_cb         <= next_left_cb;
    ctx_left_cr         <= next_left_cr;
  end

  // Right columns of the MB, kept for the next MB: each row's byte is clocked only when that row is written
  for (genvar row = 0; row < 16; row++) begin : g_next_left_luma
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_valid & ~write_block[4] & (write_block[1:0] == 2'd3) & ({write_block[3:2], write_row} == 4'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      next_left_luma[row] <= write_pixels[3];
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_next_left_chroma
    logic cb_clk;
    logic cr_clk;

    clock_gate u_cb_gate (
      .clk         (clk),
      .enable      (write_valid & write_block[4] & ~write_block[2] & write_block[0] & ({write_block[1], write_row} == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (cb_clk)
    );

    clock_gate u_cr_gate (
      .clk         (clk),
      .enable      (write_valid & write_block[4] & write_block[2] & write_block[0] & ({write_block[1], write_row} == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (cr_clk)
    );

    always_ff @(posedge cb_clk) begin
      next_left_cb[row] <= write_pixels[3];
    end

    always_ff @(posedge cr_clk) begin
      next_left_cr[row] <= write_pixels[3];
    end
  end

  // Residual block, shared by the intra hand-off and the inter add
  logic             residual_full;
  logic [4:0]       residual_block;
  logic [15:0][8:0] residual;
  logic             residual_take;
  logic             residual_release;
  logic             residual_clk;
  logic             ires_fire;
  logic             inter_release;

  assign ires_valid       = residual_full & mb_intra & context_ready & mb_running;
  assign ires_block       = residual_block;
  assign ires_data        = residual;
  assign ires_fire        = ires_valid & ires_ready;
  assign residual_release = mb_intra ? ires_fire : inter_release;
  assign res_ready        = mb_running & ~step_start & (~residual_full | residual_release);
  assign residual_take    = res_valid & res_ready;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_take),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_block <= res_block;
    residual       <= res_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_full <= 1'b0;
    end else if (residual_take) begin
      residual_full <= 1'b1;
    end else if (residual_release) begin
      residual_full <= 1'b0;
    end
  end

  // Intra: four half-word writes for each reconstructed block
  logic             hold_busy;
  logic [1:0]       hold_row;
  logic [4:0]       hold_block;
  logic [15:0][7:0] hold_pixels;
  logic             hold_take;
  logic             hold_clk;

  assign irec_ready = mb_running & mb_intra & (~hold_busy | (hold_row == 2'd3));
  assign hold_take  = irec_valid & irec_ready;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_block  <= irec_block;
    hold_pixels <= irec_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_busy <= 1'b0;
      hold_row  <= 2'd0;
    end else if (hold_take) begin
      hold_busy <= 1'b1;
      hold_row  <= 2'd0;
    end else if (hold_busy) begin
      hold_row <= hold_row + 2'd1;
      if (hold_row == 2'd3) begin
        hold_busy <= 1'b0;
      end
    end
  end

  // Inter: eight port cycles a block, four reads then four writes
  logic       engine_run;
  logic       engine_finished;
  logic [2:0] engine_slot;
  logic [4:0] engine_block;
  logic       read_issue;

  assign read_issue = engine_run & ~engine_slot[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run      <= 1'b0;
      engine_finished <= 1'b0;
      engine_slot     <= 3'd0;
      engine_block    <= 5'd0;
    end else if (step_start) begin
      engine_run      <= 1'b0;
      engine_finished <= 1'b0;
      engine_slot     <= 3'd0;
      engine_block    <= 5'd0;
    end else if (engine_run) begin
      engine_slot <= engine_slot + 3'd1;
      if (engine_slot == 3'd7) begin
        if (engine_block == 5'd23) begin
          engine_run      <= 1'b0;
          engine_finished <= 1'b1;
        end else begin
          engine_block <= engine_block + 5'd1;
          engine_run   <= residual_full;
        end
      end
    end else if (mb_running && !mb_intra && !engine_finished && (interp_seen || interp_done) && context_ready && residual_full) begin
      engine_run  <= 1'b1;
      engine_slot <= 3'd0;
    end
  end

  // Read, data and add stages of the inter pass
  logic [4:0] read_block_a;
  logic [4:0] read_block_b;
  logic [4:0] read_block_c;
  logic [1:0] read_row_a;
  logic [1:0] read_row_b;
  logic [1:0] read_row_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
      read_valid_c <= 1'b0;
    end else begin
      read_valid_a <= read_issue;
      read_valid_b <= read_valid_a;
      read_valid_c <= read_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    read_block_a <= engine_block;
    read_row_a   <= engine_slot[1:0];
    read_block_b <= read_block_a;
    read_row_b   <= read_row_a;
    read_block_c <= read_block_b;
    read_row_c   <= read_row_b;
  end

  assign inter_release = read_valid_c & (read_row_c == 2'd3);

  logic [63:0]     prediction_word;
  logic [3:0][7:0] prediction;
  logic [3:0][7:0] sum;
  logic [3:0][7:0] sum_q;
  logic            sum_valid;
  logic [4:0]      sum_block;
  logic [1:0]      sum_row;

  assign prediction_word = rec_mb_buffer ? mb_buffer1_q : mb_buffer0_q;
  assign prediction      = read_block_c[0] ? prediction_word[63:32] : prediction_word[31:0];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic signed [9:0] total;
      total = $signed({2'b00, prediction[column]}) + $signed({residual[4 * read_row_c + column][8], residual[4 * read_row_c + column]});
      if (total < 0) begin
        sum[column] = 8'd0;
      end else if (total > 255) begin
        sum[column] = 8'd255;
      end else begin
        sum[column] = total[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid_c;
    end
  end

  // The sum row loads only when a read lands
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (read_valid_c),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q     <= sum;
    sum_block <= read_block_c;
    sum_row   <= read_row_c;
  end

  // Row writes from either path
  always_comb begin
    if (mb_intra) begin
      write_valid  = hold_busy;
      write_block  = hold_block;
      write_row    = hold_row;
      write_pixels = hold_pixels[4 * hold_row +: 4];
    end else begin
      write_valid  = sum_valid;
      write_block  = sum_block;
      write_row    = sum_row;
      write_pixels = sum_q;
    end
  end

  assign last_write = write_valid & (write_block == 5'd23) & (write_row == 2'd3);

  // Word of row r of block b
  function automatic logic [5:0] block_word(input logic [4:1] block, input logic [1:0] row);
    if (block[4]) begin
      block_word = {2'b10, block[2], block[1], row};
    end else begin
      block_word = {1'b0, block[3:2], row, block[1]};
    end
  endfunction

  // MB buffer port: row writes, inter reads, forwarded prediction writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbr_en <= 1'b0;
      mbr_we <= 1'b0;
    end else begin
      mbr_en <= write_valid | read_issue | pred_wr_en;
      mbr_we <= write_valid | (~read_issue & pred_wr_en);
    end
  end

  // Address, data and mask load only in a cycle that sets the macro's enable
  logic mbr_clk;

  clock_gate u_mbr_gate (
    .clk         (clk),
    .enable      (write_valid | read_issue | pred_wr_en),
    .test_enable (scan_en),
    .gated_clk   (mbr_clk)
  );

  always_ff @(posedge mbr_clk) begin
    if (write_valid) begin
      mbr_addr  <= block_word(write_block[4:1], write_row);
      mbr_wdata <= {write_pixels, write_pixels};
      mbr_wmask <= write_block[0] ? 8'hF0 : 8'h0F;
    end else if (read_issue) begin
      mbr_addr  <= block_word(engine_block[4:1], engine_slot[1:0]);
      mbr_wdata <= pred_wr_data;
      mbr_wmask <= pred_wr_mask;
    end else begin
      mbr_addr  <= pred_wr_addr;
      mbr_wdata <= pred_wr_data;
      mbr_wmask <= pred_wr_mask;
    end
  end

  // Blocks arrive in order, and the ports never collide
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && read_issue))
    else $error("row write and inter read in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    !((write_valid || read_issue) && pred_wr_en))
    else $error("prediction write while the MB buffer port is busy");

  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid_c |-> residual_full && residual_block == read_block_c)
    else $error("residual block out of order");

  // Check that every step starts with the residual empty, since a held block belongs to the previous MB
  assert property (@(posedge clk) disable iff (!rst_n)
    step_start |-> !residual_full)
    else $error("residual held at the start of a step");
  /* verilator lint_on SYNCASYNCNET */

endmodule
