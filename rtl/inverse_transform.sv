// Dequantization and inverse transform

module inverse_transform
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              step_start,
  input  logic              rec_active,
  // Only the type, QP and coded-block fields of the record are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_record_t        rec_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rec_coef_bank,

  // Coefficient bank read port, steered to bank rec_coef_bank, and read data of both banks
  output logic              coef_rd_en,
  output logic [7:0]        coef_rd_addr,
  input  logic [31:0]       coef_bank0_rdata,
  input  logic [31:0]       coef_bank1_rdata,

  // Residual blocks 0 to 23 in order, pixel (r, c) at index 4r+c
  output logic              res_valid,
  input  logic              res_ready,
  output logic [4:0]        res_block,
  output logic [15:0][8:0]  res_data
);

  localparam logic [1:0] KIND_LUMA   = 2'd0;
  localparam logic [1:0] KIND_CHROMA = 2'd1;
  localparam logic [1:0] KIND_DC     = 2'd2;
  localparam logic [4:0] DC_BLOCK    = 5'd24;

  typedef struct packed {
    logic       valid;
    logic       coded;
    logic [1:0] kind;
    logic       parity;
    logic [2:0] word;
  } slot_tag_t;

  // Quantizer tables
  function automatic logic [11:0] quantizer_scale(input logic [4:0] qp);
    case (qp)
      5'd0:  quantizer_scale = 12'd60;
      5'd1:  quantizer_scale = 12'd67;
      5'd2:  quantizer_scale = 12'd76;
      5'd3:  quantizer_scale = 12'd85;
      5'd4:  quantizer_scale = 12'd96;
      5'd5:  quantizer_scale = 12'd108;
      5'd6:  quantizer_scale = 12'd121;
      5'd7:  quantizer_scale = 12'd136;
      5'd8:  quantizer_scale = 12'd152;
      5'd9:  quantizer_scale = 12'd171;
      5'd10: quantizer_scale = 12'd192;
      5'd11: quantizer_scale = 12'd216;
      5'd12: quantizer_scale = 12'd242;
      5'd13: quantizer_scale = 12'd272;
      5'd14: quantizer_scale = 12'd305;
      5'd15: quantizer_scale = 12'd341;
      5'd16: quantizer_scale = 12'd383;
      5'd17: quantizer_scale = 12'd432;
      5'd18: quantizer_scale = 12'd481;
      5'd19: quantizer_scale = 12'd544;
      5'd20: quantizer_scale = 12'd606;
      5'd21: quantizer_scale = 12'd683;
      5'd22: quantizer_scale = 12'd767;
      5'd23: quantizer_scale = 12'd854;
      5'd24: quantizer_scale = 12'd963;
      5'd25: quantizer_scale = 12'd1074;
      5'd26: quantizer_scale = 12'd1212;
      5'd27: quantizer_scale = 12'd1392;
      5'd28: quantizer_scale = 12'd1566;
      5'd29: quantizer_scale = 12'd1708;
      5'd30: quantizer_scale = 12'd1978;
      default: quantizer_scale = 12'd2211;
    endcase
  endfunction

  function automatic logic [4:0] chroma_ac_qp(input logic [4:0] qp);
    case (qp)
      5'd18:   chroma_ac_qp = 5'd17;
      5'd19:   chroma_ac_qp = 5'd18;
      5'd20:   chroma_ac_qp = 5'd19;
      5'd21:   chroma_ac_qp = 5'd20;
      5'd22:   chroma_ac_qp = 5'd20;
      5'd23:   chroma_ac_qp = 5'd21;
      5'd24:   chroma_ac_qp = 5'd22;
      5'd25:   chroma_ac_qp = 5'd22;
      5'd26:   chroma_ac_qp = 5'd23;
      5'd27:   chroma_ac_qp = 5'd23;
      5'd28:   chroma_ac_qp = 5'd24;
      5'd29:   chroma_ac_qp = 5'd24;
      5'd30:   chroma_ac_qp = 5'd25;
      5'd31:   chroma_ac_qp = 5'd25;
      default: chroma_ac_qp = qp;
    endcase
  endfunction

  function automatic logic [4:0] chroma_dc_qp(input logic [4:0] qp);
    case (qp)
      5'd0, 5'd1, 5'd2: chroma_dc_qp = 5'd0;
      5'd18:   chroma_dc_qp = 5'd15;
      5'd19:   chroma_dc_qp = 5'd16;
      5'd20:   chroma_dc_qp = 5'd17;
      5'd21:   chroma_dc_qp = 5'd18;
      5'd22:   chroma_dc_qp = 5'd18;
      5'd23:   chroma_dc_qp = 5'd19;
      5'd24:   chroma_dc_qp = 5'd20;
      5'd25:   chroma_dc_qp = 5'd20;
      5'd26:   chroma_dc_qp = 5'd21;
      5'd27:   chroma_dc_qp = 5'd21;
      5'd28:   chroma_dc_qp = 5'd22;
      5'd29:   chroma_dc_qp = 5'd22;
      5'd30:   chroma_dc_qp = 5'd23;
      5'd31:   chroma_dc_qp = 5'd23;
      default: chroma_dc_qp = qp - 5'd2;
    endcase
  endfunction

  function automatic logic [4:0] luma_dc_qp(input logic [4:0] qp);
    case (qp)
      5'd18:   luma_dc_qp = 5'd17;
      5'd19:   luma_dc_qp = 5'd18;
      5'd20:   luma_dc_qp = 5'd18;
      5'd21:   luma_dc_qp = 5'd18;
      5'd22:   luma_dc_qp = 5'd19;
      5'd23:   luma_dc_qp = 5'd19;
      5'd24:   luma_dc_qp = 5'd19;
      5'd25:   luma_dc_qp = 5'd20;
      5'd26:   luma_dc_qp = 5'd20;
      5'd27:   luma_dc_qp = 5'd20;
      5'd28:   luma_dc_qp = 5'd22;
      5'd29:   luma_dc_qp = 5'd22;
      5'd30:   luma_dc_qp = 5'd22;
      5'd31:   luma_dc_qp = 5'd22;
      default: luma_dc_qp = qp;
    endcase
  endfunction

  // Record decode
  logic intra16;
  logic has_residual;

  assign intra16      = (rec_record.mb_type == MB_INTRA16X16);
  assign has_residual = (rec_record.mb_type <= MB_BIDIR);

  // Scales of the MB, held while rec_record holds
  logic [11:0] scale_luma;
  logic [11:0] scale_luma_dc;
  logic [11:0] scale_chroma_dc;
  logic [11:0] scale_chroma_ac;

  always_ff @(posedge clk) begin
    scale_luma      <= quantizer_scale(rec_record.qp);
    scale_luma_dc   <= quantizer_scale(luma_dc_qp(rec_record.qp));
    scale_chroma_dc <= quantizer_scale(chroma_dc_qp(rec_record.qp));
    scale_chroma_ac <= quantizer_scale(chroma_ac_qp(rec_record.qp));
  end

  // Slot issue
  logic        mb_run;
  logic [4:0]  next_block;
  logic        slot_busy;
  logic [2:0]  slot_word;
  logic [4:0]  slot_block;
  logic        slot_coded;
  logic [1:0]  slot_kind;
  logic        slot_parity;
  logic        phase;
  logic        dc_ready;
  logic [2:0]  allocated;
  logic        read_enable;
  logic signed [15:0] dc_value;
  logic [255:0] dc_register;

  logic [31:0] coded_bits;
  logic        next_is_dc;
  logic        next_coded;
  logic [1:0]  next_kind;
  logic        slot_ending;
  logic        issue;
  logic        consume;
  logic        fifo_issue;

  assign coded_bits  = {8'd0, rec_record.cbp};
  assign next_is_dc  = (next_block == DC_BLOCK);
  assign next_coded  = next_is_dc ? (intra16 & rec_record.dc_coded) : (has_residual & coded_bits[next_block]);
  assign next_kind   = next_is_dc ? KIND_DC : (next_block >= 5'd16 ? KIND_CHROMA : KIND_LUMA);
  assign slot_ending = ~slot_busy | (slot_word == 3'd7);

  // Slots start on even phases only, because rows and columns share the butterfly on alternate cycles
  assign issue      = mb_run & slot_ending & ~phase & (next_is_dc | (dc_ready & (allocated != 3'd4)));
  assign fifo_issue = issue & ~next_is_dc;
  assign consume    = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      mb_run      <= 1'b0;
      next_block  <= 5'd0;
      slot_busy   <= 1'b0;
      slot_word   <= 3'd0;
      slot_block  <= 5'd0;
      slot_coded  <= 1'b0;
      slot_kind   <= KIND_LUMA;
      slot_parity <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      phase <= ~phase;
      if (step_start) begin
        mb_run      <= rec_active;
        next_block  <= intra16 ? DC_BLOCK : 5'd0;
        slot_busy   <= 1'b0;
        read_enable <= 1'b0;
      end else if (issue) begin
        slot_busy   <= 1'b1;
        slot_word   <= 3'd0;
        slot_block  <= next_block;
        slot_coded  <= next_coded;
        slot_kind   <= next_kind;
        slot_parity <= ~slot_parity;
        read_enable <= next_coded;
        if (next_is_dc) begin
          next_block <= 5'd0;
        end else if (next_block == 5'd23) begin
          mb_run <= 1'b0;
        end else begin
          next_block <= next_block + 5'd1;
        end
      end else if (slot_busy) begin
        slot_word <= slot_word + 3'd1;
        if (slot_word == 3'd7) begin
          slot_busy   <= 1'b0;
          read_enable <= 1'b0;
        end
      end
    end
  end

  assign coef_rd_en   = read_enable;
  assign coef_rd_addr = {slot_block, slot_word};

  // Select the DC of the next luma block, clocked only when a slot issues
  logic dc_value_clk;

  clock_gate u_dc_value_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (dc_value_clk)
  );

  always_ff @(posedge dc_value_clk) begin
    dc_value <= dc_register[{next_block[1:0], next_block[3:2]} * 16 +: 16];
  end

  // Tag pipeline: address, macro access, read capture, multiply, sum
  slot_tag_t tag_address;
  slot_tag_t tag_access;
  slot_tag_t tag_capture;
  slot_tag_t tag_multiply;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_tag_t tag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_address = '{valid: slot_busy, coded: slot_coded, kind: slot_kind, parity: slot_parity, word: slot_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_access   <= '0;
      tag_capture  <= '0;
      tag_multiply <= '0;
      tag_sum      <= '0;
    end else if (step_start) begin
      tag_access   <= '0;
      tag_capture  <= '0;
      tag_multiply <= '0;
      tag_sum      <= '0;
    end else begin
      tag_access   <= tag_address;
      tag_capture  <= tag_access;
      tag_multiply <= tag_capture;
      tag_sum      <= tag_multiply;
    end
  end

  // Capture the read data of the bank that was read, in the cycle after a coded word's read
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;
  logic        capture_enable;
  logic [1:0]  bank_clk;
  logic        scale_clk;

  assign capture_enable = tag_access.valid & tag_access.coded;

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (capture_enable & ~rec_coef_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (capture_enable & rec_coef_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  always_ff @(posedge bank_clk[0]) begin
    bank0_word <= coef_bank0_rdata;
  end

  always_ff @(posedge bank_clk[1]) begin
    bank1_word <= coef_bank1_rdata;
  end

  // Pick the scale of each lane
  logic        lane0_special;
  logic        lane1_special;
  logic [11:0] scale_special;
  logic [11:0] scale_regular;
  logic [1:0][11:0] lane_scale;

  assign lane0_special = (tag_access.word == 3'd0) | (tag_access.kind == KIND_DC && tag_access.word == 3'd2);
  assign lane1_special = (tag_access.kind == KIND_DC && tag_access.word == 3'd0);
  assign scale_special = (tag_access.kind == KIND_DC)     ? scale_luma_dc :
                         (tag_access.kind == KIND_CHROMA) ? scale_chroma_dc : scale_luma;
  assign scale_regular = (tag_access.kind == KIND_CHROMA) ? scale_chroma_ac : scale_luma;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (tag_access.valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // Every word of a slot loads its scale, so that an uncoded word's zero level meets a known scale
  always_ff @(posedge scale_clk) begin
    lane_scale[0] <= lane0_special ? scale_special : scale_regular;
    lane_scale[1] <= lane1_special ? scale_special : scale_regular;
  end

  // Multiply each level by the two halves of its scale
  logic [31:0]             bank_word;
  logic signed [15:0]      level [2];
  logic signed [22:0]      product_low [2];
  logic signed [22:0]      product_high [2];

  assign bank_word = rec_coef_bank ? bank1_word : bank0_word;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      level[lane] = tag_capture.coded ? bank_word[16*lane +: 16] : 16'd0;
    end
  end

  // Products load only for a word in the slot; an uncoded word loads zero
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tag_capture.valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_low[lane]  <= 23'(level[lane] * $signed({1'b0, lane_scale[lane][5:0]}));
      product_high[lane] <= 23'(level[lane] * $signed({1'b0, lane_scale[lane][11:6]}));
    end
  end

  // Round, shift and saturate to 16 bits
  logic signed [28:0] scaled [2];
  logic signed [24:0] shifted [2];
  logic signed [15:0] dequantized [2];
  logic signed [15:0] half_row [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      scaled[lane]  = (29'(product_high[lane]) <<< 6) + 29'(product_low[lane]) + 29'sd8;
      shifted[lane] = 25'(scaled[lane] >>> 4);
    end
  end

  // Dequantized words and the held half row load only for a word in the slot
  logic dequantized_clk;

  clock_gate u_dequantized_gate (
    .clk         (clk),
    .enable      (tag_multiply.valid),
    .test_enable (scan_en),
    .gated_clk   (dequantized_clk)
  );

  always_ff @(posedge dequantized_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (shifted[lane] > 25'sd32767) begin
        dequantized[lane] <= 16'sd32767;
      end else if (shifted[lane] < -25'sd32768) begin
        dequantized[lane] <= -16'sd32768;
      end else begin
        dequantized[lane] <= 16'(shifted[lane]);
      end
    end
    half_row <= dequantized;
  end

  // Butterfly input: a row every other cycle, a column in between
  logic              row_valid;
  logic [1:0]        row_index;
  logic              column_active;
  logic [2:0]        column_count;
  logic              column_parity;
  logic [1:0]        column_kind;
  logic              column_valid;
  logic [1:0]        column_index;
  // Packed, because each element has its own gated clock and an unpacked array would read as a memory with 16 write clocks
  logic [3:0][3:0][21:0] transpose;
  logic signed [21:0] butterfly_in [4];
  logic signed [26:0] butterfly_out [4];

  assign row_valid    = tag_sum.valid & tag_sum.word[0];
  assign row_index    = tag_sum.word[2:1];
  assign column_valid = column_active & ~column_count[0];
  assign column_index = column_count[2:1];

  always_comb begin
    if (row_valid) begin
      butterfly_in[0] = (intra16 && tag_sum.kind == KIND_LUMA && row_index == 2'd0) ? 22'(dc_value) : 22'(half_row[0]);
      butterfly_in[1] = 22'(half_row[1]);
      butterfly_in[2] = 22'(dequantized[0]);
      butterfly_in[3] = 22'(dequantized[1]);
    end else begin
      for (int j = 0; j < 4; j++) begin
        butterfly_in[j] = column_parity ? transpose[column_index][j] : transpose[j][column_index];
      end
    end
  end

  transform_butterfly u_butterfly (
    .x0 (butterfly_in[0]),
    .x1 (butterfly_in[1]),
    .x2 (butterfly_in[2]),
    .x3 (butterfly_in[3]),
    .z0 (butterfly_out[0]),
    .z1 (butterfly_out[1]),
    .z2 (butterfly_out[2]),
    .z3 (butterfly_out[3])
  );

  // Butterfly register and its tag
  logic signed [26:0] partial [4];
  logic              partial_row;
  logic [1:0]        partial_row_index;
  logic              partial_parity;
  logic [1:0]        partial_kind;
  logic              partial_column;
  logic [1:0]        partial_column_index;
  logic              column_arm;
  logic              arm_parity;
  logic [1:0]        arm_kind;

  // The butterfly register loads only for a row or a column; its tag loads in every cycle
  logic partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (row_valid | column_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= butterfly_out;
  end

  always_ff @(posedge clk) begin
    partial_row_index    <= row_index;
    partial_parity       <= tag_sum.parity;
    partial_kind         <= tag_sum.kind;
    partial_column_index <= column_index;
    arm_parity           <= partial_parity;
    arm_kind             <= partial_kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_row    <= 1'b0;
      partial_column <= 1'b0;
      column_arm     <= 1'b0;
      column_active  <= 1'b0;
      column_count   <= 3'd0;
      column_parity  <= 1'b0;
      column_kind    <= KIND_LUMA;
    end else if (step_start) begin
      partial_row    <= 1'b0;
      partial_column <= 1'b0;
      column_arm     <= 1'b0;
      column_active  <= 1'b0;
    end else begin
      partial_row    <= row_valid;
      partial_column <= column_valid & ~row_valid;
      column_arm     <= partial_row & (partial_row_index == 2'd3);
      if (column_arm) begin
        column_active <= 1'b1;
        column_count  <= 3'd0;
        column_parity <= arm_parity;
        column_kind   <= arm_kind;
      end else if (column_active) begin
        column_count <= column_count + 3'd1;
        if (column_count == 3'd7) begin
          column_active <= 1'b0;
        end
      end
    end
  end

  // Second half of the butterfly
  logic signed [27:0] butterfly_sum [4];

  assign butterfly_sum[0] = 28'(partial[0]) + 28'(partial[3]);
  assign butterfly_sum[1] = 28'(partial[1]) + 28'(partial[2]);
  assign butterfly_sum[2] = 28'(partial[1]) - 28'(partial[2]);
  assign butterfly_sum[3] = 28'(partial[0]) - 28'(partial[3]);

  // Store rows, as rows or as columns on alternate blocks: element (j, k) is clocked only when its row or column lands
  for (genvar j = 0; j < 4; j++) begin : g_transpose_row
    for (genvar k = 0; k < 4; k++) begin : g_transpose_column
      logic element_clk;

      clock_gate u_element_gate (
        .clk         (clk),
        .enable      (partial_row & (partial_parity ? partial_row_index == 2'(k) : partial_row_index == 2'(j))),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
      );

      always_ff @(posedge element_clk) begin
        transpose[j][k] <= 22'(partial_parity ? butterfly_sum[j] : butterfly_sum[k]);
      end
    end
  end

  // Column results and their tag
  logic signed [27:0] column_sum [4];
  logic              result_valid;
  logic [1:0]        result_index;
  logic [1:0]        result_kind;

  // Column results load only for a column; their tag loads in every cycle
  logic column_sum_clk;

  clock_gate u_column_sum_gate (
    .clk         (clk),
    .enable      (partial_column),
    .test_enable (scan_en),
    .gated_clk   (column_sum_clk)
  );

  always_ff @(posedge column_sum_clk) begin
    column_sum <= butterfly_sum;
  end

  always_ff @(posedge clk) begin
    result_index <= partial_column_index;
    result_kind  <= column_kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (step_start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= partial_column;
    end
  end

  // Final rounding: residual clamp, or the DC block's scale by 3/2048
  logic signed [29:0] tripled [4];
  logic signed [17:0] rounded [4];
  logic signed [18:0] dc_shifted [4];
  logic [3:0][8:0]         residual;
  logic [3:0][15:0]        dc_result;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded[i]    = 18'((30'(column_sum[i]) + 30'sd512) >>> 10);
      tripled[i]    = (30'(column_sum[i]) <<< 1) + 30'(column_sum[i]);
      dc_shifted[i] = 19'(tripled[i] >>> 11);
      if (rounded[i] > 18'sd255) begin
        residual[i] = 9'h0FF;
      end else if (rounded[i] < -18'sd256) begin
        residual[i] = 9'h100;
      end else begin
        residual[i] = rounded[i][8:0];
      end
      if (dc_shifted[i] > 19'sd32767) begin
        dc_result[i] = 16'h7FFF;
      end else if (dc_shifted[i] < -19'sd32768) begin
        dc_result[i] = 16'h8000;
      end else begin
        dc_result[i] = dc_shifted[i][15:0];
      end
    end
  end

  // DC register, shifted in a column at a time
  logic dc_write;
  logic dc_clk;

  assign dc_write = result_valid & (result_kind == KIND_DC);

  clock_gate u_dc_gate (
    .clk         (clk),
    .enable      (dc_write),
    .test_enable (scan_en),
    .gated_clk   (dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    dc_register <= {dc_result, dc_register[255:64]};
  end

  // Output buffer of four blocks, each shifted in a column at a time
  logic [3:0][143:0] entry;
  logic [3:0]        entry_write;
  logic [3:0]        entry_clk;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        complete;
  logic [4:0]        out_block;
  logic              block_written;

  assign block_written = result_valid & (result_kind != KIND_DC) & (result_index == 2'd3);

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign entry_write[e] = result_valid & (result_kind != KIND_DC) & (write_pointer == 2'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [143:0] columns;

    always_ff @(posedge entry_clk[e]) begin
      columns <= {residual, columns[143:36]};
    end

    assign entry[e] = columns;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_ready      <= 1'b0;
      allocated     <= 3'd0;
      complete      <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      out_block     <= 5'd0;
    end else if (step_start) begin
      dc_ready      <= ~intra16;
      allocated     <= 3'd0;
      complete      <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      out_block     <= 5'd0;
    end else begin
      if (dc_write && result_index == 2'd3) begin
        dc_ready <= 1'b1;
      end
      allocated <= allocated + 3'(fifo_issue) - 3'(consume);
      complete  <= complete + 3'(block_written) - 3'(consume);
      if (block_written) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 2'd1;
        out_block    <= out_block + 5'd1;
      end
    end
  end

  // Output block, pixel (r, c) from column c, row r of the entry
  assign res_valid = (complete != 3'd0);
  assign res_block = out_block;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        res_data[4*r + c] = entry[read_pointer][36*c + 9*r +: 9];
      end
    end
  end

endmodule
