// Intra prediction with reconstruction add and clip

module intra_predictor
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // MB start, with the record and the neighbor context held until the next intra_start
  input  logic              intra_start,
  // Only the type and the modes of the record are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_record_t        rec_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              avail_left,
  input  logic              avail_above,
  input  logic              avail_above_right,
  input  logic              avail_above_left,
  input  logic [15:0][7:0]  ctx_above_luma,
  input  logic [3:0][7:0]   ctx_above_right_luma,
  input  logic [7:0]        ctx_above_left_luma,
  input  logic [15:0][7:0]  ctx_left_luma,
  input  logic [7:0][7:0]   ctx_above_cb,
  input  logic [7:0][7:0]   ctx_above_cr,
  input  logic [3:0][7:0]   ctx_above_right_cb,
  input  logic [3:0][7:0]   ctx_above_right_cr,
  input  logic [7:0]        ctx_above_left_cb,
  input  logic [7:0]        ctx_above_left_cr,
  input  logic [7:0][7:0]   ctx_left_cb,
  input  logic [7:0][7:0]   ctx_left_cr,

  // Residual blocks 0 to 23 in order
  input  logic              ires_valid,
  output logic              ires_ready,
  input  logic [4:0]        ires_block,
  input  logic [15:0][8:0]  ires_data,

  // Reconstructed blocks, pixel (r, c) at index 4r+c
  output logic              irec_valid,
  input  logic              irec_ready,
  output logic [4:0]        irec_block,
  output logic [15:0][7:0]  irec_data
);

  logic luma4x4;

  assign luma4x4 = rec_record.mb_type == MB_INTRA4X4;

  // Block handshake: a residual block is taken once its loop registers are loaded
  logic [4:0] pending_q;
  logic       loaded_q;
  logic       fire;
  logic       load;
  logic [4:0] load_block;
  logic       whole_ready;
  logic       hold_load;

  // Chroma blocks 18 and 22 of an intra 4x4 MB take their above-right pixels from the bottom row of the block
  // just before them. Load them one cycle after that block, from the top-row registers, to keep the loop short.
  assign hold_load  = luma4x4 & pending_q[4] & (pending_q[1:0] == 2'b01);
  assign ires_ready = loaded_q & (~irec_valid | irec_ready) & ~intra_start;
  assign fire       = ires_valid & ires_ready;
  assign load_block = loaded_q ? pending_q + 5'd1 : pending_q;
  assign load       = ~intra_start & ((fire & ~hold_load) | ~loaded_q) & whole_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q  <= 5'd24;
      loaded_q   <= 1'b0;
      irec_valid <= 1'b0;
      irec_block <= 5'd0;
    end else begin
      if (intra_start) begin
        pending_q <= 5'd0;
        loaded_q  <= 1'b0;
      end else begin
        if (fire) begin
          pending_q <= pending_q + 5'd1;
        end
        if (load) begin
          loaded_q <= 1'b1;
        end else if (fire) begin
          loaded_q <= 1'b0;
        end
      end

      if (fire) begin
        irec_valid <= 1'b1;
        irec_block <= pending_q;
      end else if (irec_ready) begin
        irec_valid <= 1'b0;
      end
    end
  end

  // Blocks arrive in order
  always_ff @(posedge clk) begin
    if (fire) begin
      assert (ires_block == pending_q);
    end
  end

  // Parameters of the whole-block modes and the plane prediction
  logic             whole;
  logic [1:0]       whole_mode;
  logic [7:0]       whole_dc;
  logic [15:0][7:0] plane_pred;

  intra_whole u_whole (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .intra_start         (intra_start),
    .mb_type             (rec_record.mb_type),
    .luma16_mode         (rec_record.luma16_mode),
    .avail_left          (avail_left),
    .avail_above         (avail_above),
    .ctx_above_luma      (ctx_above_luma),
    .ctx_above_left_luma (ctx_above_left_luma),
    .ctx_left_luma       (ctx_left_luma),
    .ctx_above_cb        (ctx_above_cb),
    .ctx_above_cr        (ctx_above_cr),
    .ctx_above_left_cb   (ctx_above_left_cb),
    .ctx_above_left_cr   (ctx_above_left_cr),
    .ctx_left_cb         (ctx_left_cb),
    .ctx_left_cr         (ctx_left_cr),
    .block               (load_block),
    .load                (load),
    .idle                (~loaded_q),
    .ready               (whole_ready),
    .whole               (whole),
    .mode                (whole_mode),
    .dc                  (whole_dc),
    .plane               (plane_pred)
  );

  // Loop stage: predict the block, add the residual and clip
  logic [9:0]       mode_q;
  logic [7:0][7:0]  top_edge_q;
  logic [7:0][7:0]  left_edge_q;
  logic [7:0]       corner_q;
  logic [10:0]      dc_base_q;
  logic [1:0]       dc_weight_q;
  logic [15:0][7:0] loop_pred;
  logic [15:0][7:0] recon;

  intra_luma4x4 u_luma4x4 (
    .mode           (mode_q[8:0]),
    .top            (top_edge_q),
    .left           (left_edge_q),
    .corner         (corner_q),
    .dc_base        (dc_base_q),
    .dc_left_weight (dc_weight_q),
    .pred           (loop_pred)
  );

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [7:0]  prediction;
      logic [10:0] sum;
      prediction = loop_pred[p] | ({8{mode_q[9]}} & plane_pred[p]);
      sum        = {3'b000, prediction} + {{2{ires_data[p][8]}}, ires_data[p]};
      if (sum[10]) begin
        recon[p] = 8'd0;
      end else if (sum[9:8] != 2'b00) begin
        recon[p] = 8'd255;
      end else begin
        recon[p] = sum[7:0];
      end
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    irec_data <= recon;
  end

  // Row above the blocks to come: the above luma context from the MB start, then the bottom rows of reconstructed
  // blocks. At the load of block 15 or 19 the first three groups take the above and above-right context of the
  // next chroma component, after the last luma or Cb block that reads them.
  logic [15:0][7:0] top_row_q;
  logic [1:0]       fire_column;
  logic             write_top;
  logic             chroma_context;
  logic [11:0][7:0] chroma_above;

  assign fire_column    = pending_q[1:0];
  assign write_top      = fire & luma4x4 & (~pending_q[4] | ~pending_q[1]);
  assign chroma_context = (load_block == 5'd15) | (load_block == 5'd19);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      chroma_above[c] = avail_above ? (load_block[4] ? ctx_above_cr[c] : ctx_above_cb[c]) : 8'd128;
    end
    for (int c = 0; c < 4; c++) begin
      chroma_above[8 + c] = load_block[4] ? ctx_above_right_cr[c] : ctx_above_right_cb[c];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : gen_top_row
    logic            group_clk;
    logic            group_context;
    logic [3:0][7:0] group_q;

    assign group_context = (g < 3) & chroma_context;

    clock_gate u_top_row_gate (
      .clk         (clk),
      .enable      (intra_start | (load & group_context) | (write_top & (fire_column == 2'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int c = 0; c < 4; c++) begin
        if (intra_start) begin
          group_q[c] <= avail_above ? ctx_above_luma[4*g + c] : 8'd128;
        end else if (group_context) begin
          group_q[c] <= chroma_above[(4*g + c) % 12];
        end else begin
          group_q[c] <= recon[12 + c];
        end
      end
    end

    assign top_row_q[4*g +: 4] = group_q;
  end

  // Edges, mode and DC terms of the block to load
  logic [1:0]       next_column;
  logic [1:0]       next_row;
  logic             next_chroma;
  logic             next_cr;
  logic             next_last_column;
  logic             next_last_row;
  logic [7:0][7:0]  next_top;
  logic [7:0][7:0]  next_left;
  logic [7:0]       next_corner;
  logic [15:0][7:0] left_context;
  logic [7:0]       corner_context;
  logic             next_up;
  logic             next_left_avail;
  logic             next_down;
  logic [3:0]       mode_block;
  logic [3:0]       raw_mode;
  logic [3:0]       next_mode;
  logic [9:0]       next_mode_onehot;
  logic [9:0]       top_sum;
  logic [10:0]      next_dc_base;
  logic [1:0]       next_dc_weight;

  // Chroma blocks use the luma rules on a 2x2 grid, with the chroma context in the low half of the left column
  assign next_chroma      = load_block[4];
  assign next_cr          = load_block[2];
  assign next_column      = next_chroma ? {1'b0, load_block[0]} : load_block[1:0];
  assign next_row         = next_chroma ? {1'b0, load_block[1]} : load_block[3:2];
  assign next_last_column = next_chroma ? load_block[0] : (load_block[1:0] == 2'd3);
  assign next_last_row    = next_chroma ? load_block[1] : (load_block[3:2] == 2'd3);
  assign next_up          = (next_row != 2'd0) | avail_above;
  assign next_left_avail  = (next_column != 2'd0) | avail_left;
  assign next_down        = (next_column == 2'd0) & ~next_last_row & avail_left;

  always_comb begin
    left_context = '0;
    if (next_chroma) begin
      for (int k = 0; k < 8; k++) begin
        left_context[k] = avail_left ? (next_cr ? ctx_left_cr[k] : ctx_left_cb[k]) : 8'd128;
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        left_context[k] = avail_left ? ctx_left_luma[k] : 8'd128;
      end
    end

    corner_context = 8'd128;
    if (avail_above_left) begin
      corner_context = next_chroma ? (next_cr ? ctx_above_left_cr : ctx_above_left_cb) : ctx_above_left_luma;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_top[c] = top_row_q[{next_column, 2'(c)}];
      if (!next_last_column) begin
        next_top[4 + c] = top_row_q[{next_column + 2'd1, 2'(c)}];
      end else if (next_row == 2'd0 && avail_above_right) begin
        next_top[4 + c] = next_chroma ? top_row_q[8 + c] : ctx_above_right_luma[c];
      end else begin
        next_top[4 + c] = top_row_q[{next_column, 2'd3}];
      end
    end

    if (next_column != 2'd0) begin
      next_corner = top_row_q[{next_column, 2'd0} - 4'd1];
    end else if (next_row != 2'd0) begin
      next_corner = left_context[{next_row, 2'd0} - 4'd1];
    end else begin
      next_corner = corner_context;
    end

    // The left column of a 4x4 block inside a row is the previous block's right column, the loop's feedback.
    for (int r = 0; r < 4; r++) begin
      if (luma4x4 && next_column != 2'd0) begin
        next_left[r] = recon[4*r + 3];
      end else begin
        next_left[r] = left_context[{next_row, 2'(r)}];
      end
      if (next_column != 2'd0) begin
        next_left[4 + r] = recon[15];
      end else if (next_down) begin
        next_left[4 + r] = left_context[{next_row + 2'd1, 2'(r)}];
      end else begin
        next_left[4 + r] = left_context[{next_row, 2'd3}];
      end
    end
  end

  // Chroma block (i, j) takes the mode of luma block (2i, 2j)
  assign mode_block = next_chroma ? {load_block[1], 1'b0, load_block[0], 1'b0} : load_block[3:0];

  always_comb begin
    raw_mode = rec_record.intra4_modes[mode_block];
    if (raw_mode > 4'd8) begin
      raw_mode = 4'd2;
    end
    next_mode = raw_mode;
    if (!next_up && raw_mode == 4'd0) begin
      next_mode = 4'd1;
    end
    if (!next_left_avail && raw_mode == 4'd1) begin
      next_mode = 4'd0;
    end
    if (!next_up && !next_left_avail) begin
      next_mode = 4'd2;
    end

    top_sum = {2'd0, next_top[0]} + {2'd0, next_top[1]} + {2'd0, next_top[2]} + {2'd0, next_top[3]};
    if (next_up && next_left_avail) begin
      next_dc_base   = {1'b0, top_sum} + 11'd4;
      next_dc_weight = 2'b01;
    end else if (next_left_avail) begin
      next_dc_base   = 11'd4;
      next_dc_weight = 2'b10;
    end else if (next_up) begin
      next_dc_base   = {top_sum, 1'b0} + 11'd4;
      next_dc_weight = 2'b00;
    end else begin
      next_dc_base   = 11'd1028;
      next_dc_weight = 2'b00;
    end

    next_mode_onehot = 10'd0;
    if (!whole) begin
      next_mode_onehot[next_mode] = 1'b1;
    end else begin
      next_dc_base   = {whole_dc, 3'b100};
      next_dc_weight = 2'b00;
      unique case (whole_mode)
        PRED_VERTICAL:   next_mode_onehot[0] = 1'b1;
        PRED_HORIZONTAL: next_mode_onehot[1] = 1'b1;
        PRED_DC:         next_mode_onehot[2] = 1'b1;
        default:         next_mode_onehot[9] = 1'b1;
      endcase
    end
  end

  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    mode_q      <= next_mode_onehot;
    top_edge_q  <= next_top;
    left_edge_q <= next_left;
    corner_q    <= next_corner;
    dc_base_q   <= next_dc_base;
    dc_weight_q <= next_dc_weight;
  end

endmodule
