// Deblocking filter and output tiles

module deblocking_filter
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              dbk_active,
  input  logic [1:0]        dbk_kind,
  input  logic [6:0]        dbk_x,
  input  logic [5:0]        dbk_y,
  input  logic              dbk_mb_buffer,
  // Only the type, qp and cbp of the record matter to the filter
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_record_t        dbk_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]        pic_width_mbs,
  input  logic [5:0]        pic_height_mbs,
  output logic              dbk_done,

  // MB buffer port of the deblocking stage, steered to buffer dbk_mb_buffer
  output logic              mbd_en,
  output logic              mbd_we,
  output logic [5:0]        mbd_addr,
  output logic [63:0]       mbd_wdata,
  output logic [63:0]       mbd_wmask,
  input  logic [63:0]       mb_buffer0_rdata,
  input  logic [63:0]       mb_buffer1_rdata,

  // Line buffers
  output logic [5:0]        line_en,
  output logic [5:0]        line_we,
  output logic [5:0][7:0]   line_addr,
  output logic [5:0][63:0]  line_wdata,
  input  logic [5:0][63:0]  line_rdata,

  // Tile beats to the pixel output
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [63:0]       tile_data,
  output logic              tile_last,
  output logic              tile_first
);

  typedef logic [3:0][3:0][7:0] block_t;

  // Phases of a pass, as the step decoder numbers them
  localparam logic [2:0] PHASE_LUMA_DEFERRED   = 3'd0;
  localparam logic [2:0] PHASE_LUMA_HELD       = 3'd1;
  localparam logic [2:0] PHASE_LUMA_OWN0       = 3'd2;
  localparam logic [2:0] PHASE_LUMA_OWN1       = 3'd3;
  localparam logic [2:0] PHASE_LUMA_OWN2       = 3'd4;
  localparam logic [2:0] PHASE_CHROMA_DEFERRED = 3'd5;
  localparam logic [2:0] PHASE_CHROMA_HELD     = 3'd6;
  localparam logic [2:0] PHASE_CHROMA_OWN      = 3'd7;

  // Blocks on the p and q sides, as the step decoder numbers them
  localparam logic [3:0] P_ROW_C0 = 4'd0;
  localparam logic [3:0] P_ROW_C3 = 4'd1;
  localparam logic [3:0] P_ROW_A0 = 4'd2;
  localparam logic [3:0] P_LUMA0  = 4'd3;
  localparam logic [3:0] P_LUMA1  = 4'd4;
  localparam logic [3:0] P_CB0    = 4'd5;
  localparam logic [3:0] P_CB1    = 4'd6;
  localparam logic [3:0] P_CR0    = 4'd7;
  localparam logic [3:0] P_CR1    = 4'd8;
  localparam logic [2:0] Q_ROW_C0 = 3'd0;
  localparam logic [2:0] Q_ROW_B0 = 3'd1;
  localparam logic [2:0] Q_LUMA1  = 3'd2;
  localparam logic [2:0] Q_CB1    = 3'd3;
  localparam logic [2:0] Q_CR1    = 3'd4;

  // Actions of a pass, in order
  localparam logic [2:0] DO_LOAD   = 3'd0;
  localparam logic [2:0] DO_COPY   = 3'd1;
  localparam logic [2:0] DO_STEPS  = 3'd2;
  localparam logic [2:0] DO_EMIT   = 3'd3;
  localparam logic [2:0] DO_WRITE  = 3'd4;
  localparam logic [2:0] DO_UPDATE = 3'd5;
  localparam logic [2:0] DO_FINISH = 3'd6;

  // Word lists of the loads and writes
  localparam logic [2:0] LIST_LUMA_ABOVE   = 3'd0;
  localparam logic [2:0] LIST_LUMA_ROW     = 3'd1;
  localparam logic [2:0] LIST_CHROMA_ABOVE = 3'd2;
  localparam logic [2:0] LIST_CHROMA_ROW   = 3'd3;
  localparam logic [2:0] LIST_LUMA_WRITE   = 3'd4;
  localparam logic [2:0] LIST_CHROMA_WRITE = 3'd5;
  localparam logic [2:0] LIST_RECORD_WRITE = 3'd6;

  // Pass geometry
  logic normal_pass;
  logic has_above;
  logic left_exists;
  logic below_exists;
  logic hold_own;
  logic held_pending;
  logic row_valid_above;
  logic row_valid_own;
  logic column_valid_own;
  logic small_picture;
  logic [7:0] record_address;
  logic       record_bank;

  assign normal_pass = dbk_kind == PASS_NORMAL;
  assign has_above = dbk_y != 6'd0 && dbk_x != pic_width_mbs;
  assign left_exists = dbk_x != 7'd0;
  assign below_exists = normal_pass;
  assign hold_own = dbk_y != 6'd0 && dbk_x != pic_width_mbs - 7'd1;
  assign held_pending = normal_pass && dbk_x != 7'd0 && dbk_y != 6'd0;
  assign row_valid_above = dbk_y != 6'd0;
  assign row_valid_own = dbk_y != pic_height_mbs;
  assign column_valid_own = dbk_x != pic_width_mbs;
  assign record_bank = dbk_x >= 7'd40;
  assign record_address = record_bank ? 8'(dbk_x) + 8'd120 : 8'(dbk_x) + 8'd160;

  // Picture of at most 99 MBs
  logic [12:0] picture_area;

  assign picture_area = 13'(pic_width_mbs) * 13'(pic_height_mbs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_picture <= 1'b0;
    end else if (picture_start || step_start) begin
      small_picture <= picture_area <= 13'd99;
    end
  end

  // Own MB for the filter
  logic        own_strong;
  logic [23:0] own_coded;
  logic [15:0] own_record_word;

  assign own_strong = !(dbk_record.mb_type inside {MB_FORWARD, MB_BACKWARD, MB_BIDIR, MB_SKIP});
  assign own_coded = own_strong ? 24'hFFFFFF : (dbk_record.mb_type == MB_SKIP ? 24'd0 : dbk_record.cbp);
  assign own_record_word = {own_coded[23:22], own_coded[19:18], own_coded[15:12], dbk_record.qp, dbk_record.mb_type};

  // Pass control
  logic       pass_busy;
  logic [5:0] action;
  logic [2:0] action_kind;
  logic       action_enabled;
  logic [2:0] action_list;
  logic [1:0] action_row;
  logic [2:0] action_phase;
  logic       action_complete;
  logic       pass_end;

  always_comb begin
    action_kind = DO_COPY;
    action_enabled = 1'b1;
    action_list = LIST_LUMA_ROW;
    action_row = 2'd0;
    action_phase = PHASE_LUMA_DEFERRED;
    case (action)
      6'd0:  begin action_kind = DO_LOAD;  action_list = LIST_LUMA_ABOVE;   action_enabled = has_above; end
      6'd1:  begin action_kind = DO_COPY;  action_row = 2'd0; end
      6'd2:  begin action_kind = DO_LOAD;  action_list = LIST_LUMA_ROW;     action_row = 2'd0; action_enabled = normal_pass; end
      6'd3:  begin action_kind = DO_STEPS; action_phase = PHASE_LUMA_DEFERRED; action_enabled = has_above; end
      6'd4:  begin action_kind = DO_STEPS; action_phase = PHASE_LUMA_HELD;     action_enabled = held_pending; end
      6'd5:  begin action_kind = DO_COPY;  action_row = 2'd1; end
      6'd6:  begin action_kind = DO_LOAD;  action_list = LIST_LUMA_ROW;     action_row = 2'd1; action_enabled = normal_pass; end
      6'd7:  begin action_kind = DO_STEPS; action_phase = PHASE_LUMA_OWN0;     action_enabled = normal_pass; end
      6'd8:  begin action_kind = DO_EMIT;  action_row = 2'd0; end
      6'd9:  begin action_kind = DO_EMIT;  action_row = 2'd1; end
      6'd10: begin action_kind = DO_COPY;  action_row = 2'd0; end
      6'd11: begin action_kind = DO_LOAD;  action_list = LIST_LUMA_ROW;     action_row = 2'd2; action_enabled = normal_pass; end
      6'd12: begin action_kind = DO_STEPS; action_phase = PHASE_LUMA_OWN1;     action_enabled = normal_pass; end
      6'd13: begin action_kind = DO_EMIT;  action_row = 2'd1; end
      6'd14: begin action_kind = DO_COPY;  action_row = 2'd0; end
      6'd15: begin action_kind = DO_LOAD;  action_list = LIST_LUMA_ROW;     action_row = 2'd3; action_enabled = normal_pass; end
      6'd16: begin action_kind = DO_STEPS; action_phase = PHASE_LUMA_OWN2;     action_enabled = normal_pass; end
      6'd17: begin action_kind = DO_EMIT;  action_row = 2'd1; end
      6'd18: begin action_kind = DO_WRITE; action_list = LIST_LUMA_WRITE;   action_enabled = normal_pass; end
      6'd19: begin action_kind = DO_LOAD;  action_list = LIST_CHROMA_ABOVE; action_enabled = has_above; end
      6'd20: begin action_kind = DO_COPY;  action_row = 2'd0; end
      6'd21: begin action_kind = DO_LOAD;  action_list = LIST_CHROMA_ROW;   action_row = 2'd0; action_enabled = normal_pass; end
      6'd22: begin action_kind = DO_STEPS; action_phase = PHASE_CHROMA_DEFERRED; action_enabled = has_above; end
      6'd23: begin action_kind = DO_STEPS; action_phase = PHASE_CHROMA_HELD;     action_enabled = held_pending; end
      6'd24: begin action_kind = DO_COPY;  action_row = 2'd1; end
      6'd25: begin action_kind = DO_LOAD;  action_list = LIST_CHROMA_ROW;   action_row = 2'd1; action_enabled = normal_pass; end
      6'd26: begin action_kind = DO_STEPS; action_phase = PHASE_CHROMA_OWN;      action_enabled = normal_pass; end
      6'd27: begin action_kind = DO_EMIT;  action_row = 2'd2; end
      6'd28: begin action_kind = DO_EMIT;  action_row = 2'd3; end
      6'd29: begin action_kind = DO_UPDATE; end
      6'd30: begin action_kind = DO_WRITE; action_list = LIST_CHROMA_WRITE; action_enabled = normal_pass; end
      6'd31: begin action_kind = DO_WRITE; action_list = LIST_RECORD_WRITE; action_enabled = normal_pass; end
      default: begin action_kind = DO_FINISH; end
    endcase
  end

  assign pass_end = pass_busy && action_kind == DO_FINISH && !tile_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      action <= 6'd0;
      dbk_done <= 1'b0;
    end else if (step_start) begin
      pass_busy <= dbk_active;
      action <= 6'd0;
      dbk_done <= !dbk_active;
    end else if (pass_end) begin
      pass_busy <= 1'b0;
      dbk_done <= 1'b1;
    end else if (pass_busy && (!action_enabled || action_complete)) begin
      action <= action + 6'd1;
    end
  end

  logic action_run;

  assign action_run = pass_busy && action_enabled;

  // Capture registers
  logic [63:0]      mb_rdata_captured0;
  logic [63:0]      mb_rdata_captured1;
  logic [5:0][63:0] line_rdata_captured;
  logic             read_arriving;
  logic             read_arriving_mb;
  logic [2:0]       read_arriving_bank;

  // Records kept between passes
  logic [15:0] above_record;
  logic [15:0] above_left_record;
  logic        left_strong;
  logic [4:0]  left_qp;
  logic [23:0] left_coded;
  logic        record_capture;

  deblock_gated_register #(.WIDTH(16)) u_above_record (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (record_capture),
    .d       (record_bank ? line_rdata_captured[5][15:0] : line_rdata_captured[4][15:0]),
    .q       (above_record)
  );

  deblock_gated_register #(.WIDTH(46)) u_left_records (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pass_end),
    .d       ({above_record, own_strong, dbk_record.qp, own_coded}),
    .q       ({above_left_record, left_strong, left_qp, left_coded})
  );

  // Read data captured straight from the macros

  deblock_gated_register #(.WIDTH(64)) u_mb_capture0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_arriving && read_arriving_mb),
    .d       (mb_buffer0_rdata),
    .q       (mb_rdata_captured0)
  );

  deblock_gated_register #(.WIDTH(64)) u_mb_capture1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_arriving && read_arriving_mb),
    .d       (mb_buffer1_rdata),
    .q       (mb_rdata_captured1)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_line_capture
    deblock_gated_register #(.WIDTH(64)) u_capture (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_arriving && !read_arriving_mb && read_arriving_bank == 3'(bank)),
      .d       (line_rdata[bank]),
      .q       (line_rdata_captured[bank])
    );
  end

  // Word requests of loads and writes
  logic [3:0]  word_count;
  logic        word_issue;
  logic        word_is_mb;
  logic [2:0]  word_bank;
  logic [7:0]  word_address;
  logic [1:0]  word_row;
  logic        word_half;
  logic        word_record;
  logic [3:0]  word_total;
  logic        word_write;

  always_comb begin
    logic [1:0] k;
    logic       h;
    k = word_count[1:0];
    h = word_count[2];
    word_is_mb = 1'b0;
    word_bank = {1'b0, k};
    word_address = 8'd0;
    word_row = k;
    word_half = h;
    word_record = 1'b0;
    word_total = 4'd8;
    word_write = action_kind == DO_WRITE;
    case (action_list)
      LIST_LUMA_ABOVE, LIST_LUMA_WRITE: begin
        word_address = {dbk_x, h};
        if (action_list == LIST_LUMA_ABOVE) begin
          word_total = 4'd9;
        end
        if (word_count == 4'd8) begin
          word_bank = record_bank ? 3'd5 : 3'd4;
          word_address = record_address;
          word_record = 1'b1;
        end
      end
      LIST_LUMA_ROW: begin
        word_is_mb = 1'b1;
        word_address = {3'd0, action_row, k, h};
      end
      LIST_CHROMA_ABOVE, LIST_CHROMA_WRITE: begin
        if (!h) begin
          word_address = 8'(dbk_x) + 8'd160;
        end else begin
          word_bank = k[1] ? 3'd5 : 3'd4;
          word_address = k[0] ? 8'(dbk_x) + 8'd80 : 8'(dbk_x);
        end
      end
      LIST_CHROMA_ROW: begin
        word_is_mb = 1'b1;
        word_address = h ? 8'd40 + {5'd0, action_row[0], 2'd0} + {6'd0, k} : 8'd32 + {5'd0, action_row[0], 2'd0} + {6'd0, k};
      end
      default: begin
        word_bank = record_bank ? 3'd5 : 3'd4;
        word_address = record_address;
        word_total = 4'd1;
      end
    endcase
  end

  // Track reads until their data reaches the capture registers
  logic       read_pending;
  logic       read_pending_mb;
  logic [2:0] read_pending_bank;
  logic       read_pending_half;
  logic       read_pending_record;
  logic       read_arriving_half;
  logic       read_arriving_record;
  logic       read_ready;
  logic       read_ready_mb;
  logic [2:0] read_ready_bank;
  logic       read_ready_half;
  logic       read_ready_record;

  assign word_issue = action_run && (action_kind == DO_LOAD || action_kind == DO_WRITE) && word_count < word_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 4'd0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (word_issue) begin
        word_count <= word_count + 4'd1;
      end else if (action_complete || !pass_busy) begin
        word_count <= 4'd0;
      end
      read_pending <= word_issue && !word_write;
      read_arriving <= read_pending;
      read_ready <= read_arriving;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_mb <= word_is_mb;
    read_pending_bank <= word_bank;
    read_pending_half <= word_half;
    read_pending_record <= word_record;
    read_arriving_mb <= read_pending_mb;
    read_arriving_bank <= read_pending_bank;
    read_arriving_half <= read_pending_half;
    read_arriving_record <= read_pending_record;
    read_ready_mb <= read_arriving_mb;
    read_ready_bank <= read_arriving_bank;
    read_ready_half <= read_arriving_half;
    read_ready_record <= read_arriving_record;
  end

  assign record_capture = read_ready && read_ready_record;

  // Drive the macros from registers
  logic [63:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbd_en <= 1'b0;
      line_en <= '0;
      line_we <= '0;
    end else begin
      mbd_en <= word_issue && word_is_mb;
      for (int bank = 0; bank < 6; bank++) begin
        line_en[bank] <= word_issue && !word_is_mb && word_bank == 3'(bank);
        line_we[bank] <= word_issue && word_write && word_bank == 3'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_issue && word_is_mb) begin
      mbd_addr <= word_address[5:0];
    end
    for (int bank = 0; bank < 6; bank++) begin
      if (word_issue && !word_is_mb && word_bank == 3'(bank)) begin
        line_addr[bank] <= word_address;
      end
    end
  end

  assign mbd_we = 1'b0;
  assign mbd_wdata = '0;
  assign mbd_wmask = '0;

  // Block rows A (above), C (current) and B (below), and the left columns
  block_t [3:0] row_a;
  block_t [3:0] row_b;
  block_t [3:0] row_c;
  block_t [3:0] left_luma;
  block_t [1:0] left_cb;
  block_t [1:0] left_cr;

  deblock_gated_register #(.WIDTH(64)) u_write_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (word_issue && word_write),
    .d       (write_word),
    .q       (line_wdata[0])
  );

  for (genvar bank = 1; bank < 6; bank++) begin : g_write_data
    assign line_wdata[bank] = line_wdata[0];
  end

  always_comb begin
    write_word = {48'd0, own_record_word};
    if (action_list != LIST_RECORD_WRITE) begin
      for (int n = 0; n < 8; n++) begin
        write_word[8*n +: 8] = row_b[{word_half, n[2]}][word_row][n[1:0]];
      end
    end
  end

  // Filter steps
  logic [2:0] step_phase;
  logic [1:0] step_column;
  logic [1:0] step_index;
  logic       step_rotate;
  logic       step_last;
  logic       step_waiting;
  logic       step_active;
  logic       segment_enable;
  logic [3:0] segment_p_source;
  logic [2:0] segment_q_source;
  logic       segment_vertical;
  logic       segment_strong_mode;
  logic       segment_chroma;
  logic [3:0] segment_lim_p;
  logic [3:0] segment_lim_q;
  logic [3:0] segment_dither;
  logic [3:0][8:0] segment_alpha_limit;
  logic [4:0] segment_beta;
  logic [6:0] segment_beta2;
  logic       held_steps;
  logic       filter_start;
  logic       filter_done;
  logic [3:0][7:0][7:0] filter_window;
  logic [3:0][7:0][7:0] filter_result;
  logic [3:0] pending_p_source;
  logic [2:0] pending_q_source;
  logic       pending_vertical;

  assign step_phase = action_phase;
  assign held_steps = step_phase == PHASE_LUMA_HELD || step_phase == PHASE_CHROMA_HELD;
  assign step_active = action_run && action_kind == DO_STEPS;
  logic rotate_cycle;

  assign step_rotate = step_active && rotate_cycle;

  deblock_step_decoder u_step_decoder (
    .phase             (step_phase),
    .column            (step_column),
    .step              (step_index),
    .left_exists       (left_exists),
    .above_exists      (row_valid_above),
    .below_exists      (below_exists),
    .hold_own          (hold_own),
    .held_pending      (held_pending),
    .small_picture     (small_picture),
    .own_strong        (own_strong),
    .own_qp            (dbk_record.qp),
    .own_coded         (own_coded),
    .left_strong       (left_strong),
    .left_qp           (left_qp),
    .left_coded        (left_coded),
    .above_record      (above_record),
    .above_left_record (above_left_record),
    .enable            (segment_enable),
    .p_source          (segment_p_source),
    .q_source          (segment_q_source),
    .vertical          (segment_vertical),
    .strong_mode       (segment_strong_mode),
    .chroma            (segment_chroma),
    .lim_p             (segment_lim_p),
    .lim_q             (segment_lim_q),
    .dither            (segment_dither),
    .alpha_limit       (segment_alpha_limit),
    .beta              (segment_beta),
    .beta2             (segment_beta2)
  );

  // Walk the steps: four per block column and a rotation, or the held-back steps
  assign step_last = held_steps ? (step_column == (step_phase == PHASE_CHROMA_HELD ? 2'd1 : 2'd0))
                                : (step_column == 2'd3 && rotate_cycle);
  assign filter_start = step_active && !step_waiting && !rotate_cycle && segment_enable;

  logic step_advance;

  assign step_advance = step_active && (step_waiting ? filter_done : (rotate_cycle || !segment_enable));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_column <= 2'd0;
      step_index <= 2'd0;
      step_waiting <= 1'b0;
      rotate_cycle <= 1'b0;
    end else if (!step_active) begin
      step_column <= 2'd0;
      step_index <= 2'd0;
      step_waiting <= 1'b0;
      rotate_cycle <= 1'b0;
    end else begin
      if (filter_start) begin
        step_waiting <= 1'b1;
      end else if (filter_done) begin
        step_waiting <= 1'b0;
      end
      if (step_advance) begin
        if (held_steps) begin
          step_column <= step_column + 2'd1;
        end else if (rotate_cycle) begin
          rotate_cycle <= 1'b0;
          step_index <= 2'd0;
          step_column <= step_column + 2'd1;
        end else if (step_index == 2'd3) begin
          rotate_cycle <= 1'b1;
        end else begin
          step_index <= step_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (filter_start) begin
      pending_p_source <= segment_p_source;
      pending_q_source <= segment_q_source;
      pending_vertical <= segment_vertical;
    end
  end

  // Gather the two blocks of a segment
  block_t p_block;
  block_t q_block;

  always_comb begin
    case (segment_p_source)
      P_ROW_C3: p_block = row_c[3];
      P_ROW_A0: p_block = row_a[0];
      P_LUMA0:  p_block = left_luma[0];
      P_LUMA1:  p_block = left_luma[1];
      P_CB0:    p_block = left_cb[0];
      P_CB1:    p_block = left_cb[1];
      P_CR0:    p_block = left_cr[0];
      P_CR1:    p_block = left_cr[1];
      default:  p_block = row_c[0];
    endcase
    case (segment_q_source)
      Q_ROW_B0: q_block = row_b[0];
      Q_LUMA1:  q_block = left_luma[1];
      Q_CB1:    q_block = left_cb[1];
      Q_CR1:    q_block = left_cr[1];
      default:  q_block = row_c[0];
    endcase
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        filter_window[k][n] = segment_vertical ? p_block[k][n] : p_block[n][k];
        filter_window[k][n + 4] = segment_vertical ? q_block[k][n] : q_block[n][k];
      end
    end
  end

  deblock_edge_filter u_edge_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (filter_start),
    .window      (filter_window),
    .alpha_limit (segment_alpha_limit),
    .beta        (segment_beta),
    .beta2       (segment_beta2),
    .lim_p       (segment_lim_p),
    .lim_q       (segment_lim_q),
    .dither      (segment_dither),
    .chroma      (segment_chroma),
    .strong_mode (segment_strong_mode),
    .done        (filter_done),
    .result      (filter_result)
  );

  // Return the filtered blocks to where they came from
  block_t p_filtered;
  block_t q_filtered;
  logic   write_back;

  assign write_back = step_active && step_waiting && filter_done;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        p_filtered[r][c] = pending_vertical ? filter_result[r][c] : filter_result[c][r];
        q_filtered[r][c] = pending_vertical ? filter_result[r][c + 4] : filter_result[c][r + 4];
      end
    end
  end

  // Tile beats
  logic [3:0]  beat_count;
  logic        beat_load;
  logic [63:0] beat_data;
  logic        beat_last_of_action;
  logic        emit_chroma;
  logic        emit_from_above;
  logic        emit_cr;
  logic        beat_left_valid;
  logic        beat_right_valid;

  assign emit_chroma = action >= 6'd27;
  assign emit_cr = action == 6'd28;
  assign emit_from_above = action == 6'd8;
  assign beat_load = action_run && action_kind == DO_EMIT && (!tile_valid || tile_ready);
  assign beat_last_of_action = beat_load && beat_count == 4'd7;

  always_comb begin
    logic [1:0] k;
    logic       source_above;
    logic       row_valid;
    block_t     left_block;
    block_t [3:0] source_row;
    if (!emit_chroma) begin
      k = beat_count[2:1];
      source_above = emit_from_above;
      left_block = left_luma[0];
    end else begin
      k = beat_count[1:0];
      source_above = !beat_count[2];
      if (!emit_cr) begin
        left_block = beat_count[2] ? left_cb[1] : left_cb[0];
      end else begin
        left_block = beat_count[2] ? left_cr[1] : left_cr[0];
      end
    end
    source_row = source_above ? row_a : row_c;
    row_valid = source_above ? row_valid_above : row_valid_own;
    beat_left_valid = row_valid && left_exists;
    beat_right_valid = row_valid && column_valid_own;
    for (int n = 0; n < 4; n++) begin
      if (!emit_chroma && beat_count[0]) begin
        beat_data[8*n +: 8] = beat_right_valid ? source_row[1][k][n] : 8'd0;
        beat_data[8*n + 32 +: 8] = beat_right_valid ? source_row[2][k][n] : 8'd0;
      end else begin
        beat_data[8*n +: 8] = beat_left_valid ? left_block[k][n] : 8'd0;
        beat_data[8*n + 32 +: 8] = beat_right_valid ? source_row[emit_cr ? 2 : 0][k][n] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      tile_first <= 1'b0;
    end else begin
      if (beat_load) begin
        beat_count <= beat_last_of_action ? 4'd0 : beat_count + 4'd1;
        tile_valid <= 1'b1;
        tile_last <= emit_cr && beat_last_of_action;
        tile_first <= emit_from_above && beat_count == 4'd0 && dbk_x == 7'd0 && dbk_y == 6'd0;
      end else if (tile_ready) begin
        tile_valid <= 1'b0;
        tile_last <= 1'b0;
        tile_first <= 1'b0;
      end
    end
  end

  deblock_gated_register #(.WIDTH(64)) u_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_load),
    .d       (beat_data),
    .q       (tile_data)
  );

  // Completion of each kind of action
  always_comb begin
    case (action_kind)
      DO_LOAD:  action_complete = word_count == word_total && !read_pending && !read_arriving && !read_ready;
      DO_WRITE: action_complete = word_count == word_total;
      DO_STEPS: action_complete = step_advance && step_last;
      DO_EMIT:  action_complete = beat_last_of_action;
      DO_FINISH: action_complete = 1'b0;
      default:  action_complete = 1'b1;
    endcase
  end

  // Register updates of the block rows
  logic copy_rows;
  logic copy_above;
  logic pop_left;
  logic update_chroma;

  assign copy_rows = action_run && action_kind == DO_COPY;
  assign copy_above = copy_rows && action_row == 2'd1;
  assign pop_left = beat_last_of_action && !emit_chroma;
  assign update_chroma = action_run && action_kind == DO_UPDATE;

  // Shift loaded words into row B from below
  // Every list reads rows 0 to 3 of a half in order, so four shifts fill the half.
  logic        load_word;
  logic [63:0] loaded_word;

  assign load_word = read_ready && !read_ready_record;
  assign loaded_word = read_ready_mb ? (dbk_mb_buffer ? mb_rdata_captured1 : mb_rdata_captured0)
                                     : line_rdata_captured[read_ready_bank];

  for (genvar b = 0; b < 4; b++) begin : g_rows
    block_t a_next;
    block_t b_next;
    block_t c_next;
    logic   a_enable;
    logic   b_enable;
    logic   c_enable;

    always_comb begin
      a_next = row_c[b];
      a_enable = copy_above;
      if (step_rotate) begin
        a_next = row_a[(b + 1) % 4];
        a_enable = 1'b1;
      end else if (write_back && b == 0 && pending_p_source == P_ROW_A0) begin
        a_next = p_filtered;
        a_enable = 1'b1;
      end

      b_next = row_b[(b + 1) % 4];
      b_enable = step_rotate;
      if (step_rotate) begin
        b_enable = 1'b1;
      end else if (write_back && b == 0 && pending_q_source == Q_ROW_B0) begin
        b_next = q_filtered;
        b_enable = 1'b1;
      end else if (load_word && read_ready_half == b[1]) begin
        b_next[2:0] = row_b[b][3:1];
        for (int n = 0; n < 4; n++) begin
          b_next[3][n] = loaded_word[8 * (4 * b[0] + n) +: 8];
        end
        b_enable = 1'b1;
      end

      c_next = row_b[b];
      c_enable = copy_rows;
      if (step_rotate) begin
        c_next = row_c[(b + 1) % 4];
        c_enable = 1'b1;
      end else if (write_back && b == 0 && pending_p_source == P_ROW_C0) begin
        c_next = p_filtered;
        c_enable = 1'b1;
      end else if (write_back && b == 0 && pending_q_source == Q_ROW_C0) begin
        c_next = q_filtered;
        c_enable = 1'b1;
      end else if (write_back && b == 3 && pending_p_source == P_ROW_C3) begin
        c_next = p_filtered;
        c_enable = 1'b1;
      end
    end

    deblock_gated_register #(.WIDTH(128)) u_row_a (
      .clk (clk), .scan_en (scan_en), .enable (a_enable), .d (a_next), .q (row_a[b])
    );

    deblock_gated_register #(.WIDTH(128)) u_row_b (
      .clk (clk), .scan_en (scan_en), .enable (b_enable), .d (b_next), .q (row_b[b])
    );

    deblock_gated_register #(.WIDTH(128)) u_row_c (
      .clk (clk), .scan_en (scan_en), .enable (c_enable), .d (c_next), .q (row_c[b])
    );
  end

  // Left columns of luma, a queue of block rows
  for (genvar r = 0; r < 4; r++) begin : g_left_luma
    block_t next;
    logic   enable;

    always_comb begin
      next = p_filtered;
      enable = 1'b0;
      if (pop_left) begin
        if (r < 3) begin
          next = left_luma[(r + 1) % 4];
        end else begin
          next = emit_from_above ? row_a[3] : row_c[3];
        end
        enable = 1'b1;
      end else if (write_back && r == 0 && pending_p_source == P_LUMA0) begin
        next = p_filtered;
        enable = 1'b1;
      end else if (write_back && r == 1 && pending_p_source == P_LUMA1) begin
        next = p_filtered;
        enable = 1'b1;
      end else if (write_back && r == 1 && pending_q_source == Q_LUMA1) begin
        next = q_filtered;
        enable = 1'b1;
      end
    end

    deblock_gated_register #(.WIDTH(128)) u_block (
      .clk (clk), .scan_en (scan_en), .enable (enable), .d (next), .q (left_luma[r])
    );
  end

  // Left columns of chroma
  for (genvar r = 0; r < 2; r++) begin : g_left_chroma
    block_t cb_next;
    block_t cr_next;
    logic   cb_enable;
    logic   cr_enable;

    always_comb begin
      cb_next = p_filtered;
      cb_enable = 1'b0;
      cr_next = p_filtered;
      cr_enable = 1'b0;
      if (update_chroma) begin
        cb_next = r == 0 ? row_a[1] : row_c[1];
        cr_next = r == 0 ? row_a[3] : row_c[3];
        cb_enable = 1'b1;
        cr_enable = 1'b1;
      end else if (write_back) begin
        if (pending_p_source == (r == 0 ? P_CB0 : P_CB1)) begin
          cb_next = p_filtered;
          cb_enable = 1'b1;
        end else if (r == 1 && pending_q_source == Q_CB1) begin
          cb_next = q_filtered;
          cb_enable = 1'b1;
        end
        if (pending_p_source == (r == 0 ? P_CR0 : P_CR1)) begin
          cr_next = p_filtered;
          cr_enable = 1'b1;
        end else if (r == 1 && pending_q_source == Q_CR1) begin
          cr_next = q_filtered;
          cr_enable = 1'b1;
        end
      end
    end

    deblock_gated_register #(.WIDTH(128)) u_cb (
      .clk (clk), .scan_en (scan_en), .enable (cb_enable), .d (cb_next), .q (left_cb[r])
    );

    deblock_gated_register #(.WIDTH(128)) u_cr (
      .clk (clk), .scan_en (scan_en), .enable (cr_enable), .d (cr_next), .q (left_cr[r])
    );
  end

endmodule
