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
  output logic [7:0]        mbd_wmask,
  input  logic [63:0]       mb_buffer0_rdata,
  input  logic [63:0]       mb_buffer1_rdata,

  // Line buffers, one write data and mask register for each pair of banks that face a channel
  output logic [5:0]        line_en,
  output logic [5:0]        line_we,
  output logic [5:0][7:0]   line_addr,
  output logic [2:0][63:0]  line_wdata,
  output logic [2:0][7:0]   line_wmask,
  input  logic [5:0][63:0]  line_rdata,

  // Tile beats to the pixel output
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [63:0]       tile_data,
  output logic              tile_last,
  output logic              tile_first
);

  // Lane timing: line k of a segment whose first pass starts in cycle t0 returns in cycle t0 + 9 + k
  localparam int RETURN_DELAY = 9;

  // Steps of the pass schedule
  localparam logic [5:0] STEP_COUNT = 6'd62;

  // Pass phases
  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_RECORD = 3'd1;
  localparam logic [2:0] PHASE_FILTER = 3'd2;
  localparam logic [2:0] PHASE_TILE   = 3'd3;
  localparam logic [2:0] PHASE_STORE  = 3'd4;
  localparam logic [2:0] PHASE_FINISH = 3'd5;

  // Contents of a slot
  localparam logic [1:0] SLOT_HORIZONTAL  = 2'd0;
  localparam logic [1:0] SLOT_VERTICAL    = 2'd1;
  localparam logic [1:0] SLOT_TILE_LUMA   = 2'd2;
  localparam logic [1:0] SLOT_TILE_CHROMA = 2'd3;

  typedef logic [3:0][7:0][7:0] slot_pixels_t;

  // Memory word of a pass pixel
  typedef struct packed {
    logic       is_mb;
    logic [2:0] bank;
    logic [7:0] address;
    logic       half;
  } word_t;

  // Where a landed word goes in one slot
  typedef struct packed {
    logic       enable;
    logic       by_position;
    logic [2:0] position;
    logic [1:0] line_p;
    logic       write_p;
    logic       source_p;
    logic [1:0] line_q;
    logic       write_q;
    logic       source_q;
  } destination_t;

  // A read in flight
  typedef struct packed {
    logic                 valid;
    logic [2:0]           bank;
    destination_t [1:0]   slot;
    logic                 transfer;
    logic                 transfer_high;
    logic [2:0]           transfer_bank;
    logic [7:0]           transfer_address;
    logic                 record;
  } read_tag_t;

  // Segment in a slot or in the lane
  typedef struct packed {
    logic [1:0]      plane;
    logic            vertical;
    logic            strong_mode;
    logic signed [2:0] block_row;
    logic signed [2:0] block_column;
    logic [3:0]      lim_p;
    logic [3:0]      lim_q;
    logic [3:0]      dither;
    logic [3:0][8:0] alpha_limit;
    logic [4:0]      beta;
    logic [6:0]      beta2;
  } segment_t;

  // Pass geometry
  logic normal_pass;
  logic deferred_active;
  logic left_exists;
  logic hold_own;
  logic held_pending;
  logic row_valid_above;
  logic row_valid_own;
  logic column_valid_own;
  logic small_picture;
  logic [7:0] record_address;
  logic       record_bank;

  assign normal_pass = dbk_kind == PASS_NORMAL;
  assign deferred_active = dbk_y != 6'd0 && dbk_x != pic_width_mbs;
  assign left_exists = dbk_x != 7'd0;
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

  // Word of pass pixel row, block column and plane
  // The left columns of each plane are kept one row a word in the spare words of banks 4 and 5, in two sets that
  // alternate by pass, so that a pass reads one set and writes the next pass's columns into the other.
  function automatic word_t word_of(input logic [1:0] plane, input logic signed [5:0] row,
                                    input logic signed [2:0] block_column, input logic [6:0] x,
                                    input logic left_set);
    word_t      word;
    logic [4:0] index;
    logic [1:0] above_row;
    word.is_mb = 1'b0;
    word.bank = 3'd0;
    word.address = 8'd0;
    word.half = block_column[0];
    above_row = 2'(row + 6'sd4);
    if (block_column < 0) begin
      index = plane == 2'd0 ? 5'(row + 6'sd4) : {1'b1, plane == 2'd2, 3'(row + 6'sd4)};
      word.bank = {2'b10, index[0]};
      word.address = 8'd200 + {3'd0, left_set, index[4:1]};
      word.half = 1'b1;
    end else if (row < 0) begin
      case (plane)
        2'd0: begin
          word.bank = {1'b0, above_row};
          word.address = {x, block_column[1]};
        end
        2'd1: begin
          word.bank = {1'b0, above_row};
          word.address = 8'(x) + 8'd160;
        end
        default: begin
          word.bank = {2'b10, above_row[1]};
          word.address = 8'(x) + (above_row[0] ? 8'd80 : 8'd0);
        end
      endcase
    end else begin
      word.is_mb = 1'b1;
      case (plane)
        2'd0:    word.address = {3'd0, 4'(row), block_column[1]};
        2'd1:    word.address = 8'd32 + 8'(row);
        default: word.address = 8'd40 + 8'(row);
      endcase
    end
    return word;
  endfunction

  // Pass phase
  logic [2:0] phase;
  logic       filter_finished;
  logic       tile_finished;
  logic       store_finished;
  logic       record_landed;
  logic [2:0] record_wait;
  logic       pass_end;
  logic       left_set;

  assign left_set = dbk_x[0];
  assign pass_end = phase == PHASE_FINISH && !tile_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      dbk_done <= 1'b0;
      record_wait <= 3'd0;
    end else if (step_start) begin
      phase <= dbk_active ? PHASE_RECORD : PHASE_IDLE;
      dbk_done <= !dbk_active;
      record_wait <= 3'd0;
    end else begin
      case (phase)
        PHASE_RECORD: begin
          record_wait <= record_wait + 3'd1;
          if (!deferred_active || record_landed) begin
            phase <= PHASE_FILTER;
          end
        end
        PHASE_FILTER: if (filter_finished) phase <= PHASE_TILE;
        PHASE_TILE:   if (tile_finished) phase <= normal_pass ? PHASE_STORE : PHASE_FINISH;
        PHASE_STORE:  if (store_finished) phase <= PHASE_FINISH;
        PHASE_FINISH: begin
          if (pass_end) begin
            phase <= PHASE_IDLE;
            dbk_done <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Records kept between passes
  logic [15:0] above_record;
  logic [15:0] above_left_record;
  logic        left_strong;
  logic [4:0]  left_qp;
  logic [23:0] left_coded;
  logic        record_capture;
  logic [63:0] line_landed_word;

  deblock_gated_register #(.WIDTH(16)) u_above_record (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (record_capture),
    .d       (line_landed_word[15:0]),
    .q       (above_record)
  );

  deblock_gated_register #(.WIDTH(46)) u_left_records (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pass_end),
    .d       ({above_record, own_strong, dbk_record.qp, own_coded}),
    .q       ({above_left_record, left_strong, left_qp, left_coded})
  );

  // Step walk and segment of the step
  logic [5:0] step;
  segment_t   step_segment;
  logic       step_enable;
  logic       step_open;

  deblock_step_decoder u_step_decoder (
    .step              (step),
    .deferred_active   (deferred_active),
    .left_exists       (left_exists),
    .above_exists      (row_valid_above),
    .below_exists      (normal_pass),
    .hold_own          (hold_own),
    .held_pending      (held_pending),
    .normal_pass       (normal_pass),
    .small_picture     (small_picture),
    .own_strong        (own_strong),
    .own_qp            (dbk_record.qp),
    .own_coded         (own_coded),
    .left_strong       (left_strong),
    .left_qp           (left_qp),
    .left_coded        (left_coded),
    .above_record      (above_record),
    .above_left_record (above_left_record),
    .enable            (step_enable),
    .plane             (step_segment.plane),
    .vertical          (step_segment.vertical),
    .strong_mode       (step_segment.strong_mode),
    .block_row         (step_segment.block_row),
    .block_column      (step_segment.block_column),
    .lim_p             (step_segment.lim_p),
    .lim_q             (step_segment.lim_q),
    .dither            (step_segment.dither),
    .alpha_limit       (step_segment.alpha_limit),
    .beta              (step_segment.beta),
    .beta2             (step_segment.beta2)
  );

  // Slots: two windows of one segment each, or of one tile group
  logic [1:0]       slot_busy;
  logic [1:0]       slot_filled;
  logic [1:0][1:0]  slot_kind;
  segment_t [1:0]   slot_segment;
  logic [1:0][5:0]  slot_tile_row;
  logic [1:0][3:0]  slot_item;
  logic [1:0][3:0]  slot_pending;
  logic [1:0][1:0]  slot_wait_buffer;
  slot_pixels_t [1:0] slot_data;
  logic [1:0][3:0][7:0] slot_flag;
  logic             open_parity;
  logic             feed_parity;
  logic [1:0]       slot_open;
  logic [1:0]       slot_release;
  logic [3:0]       tile_group;
  logic             tile_open;
  logic [3:0]       emit_group;
  logic             emit_parity;
  logic [1:0]       slot_clear;

  // Open the next slot for the next enabled step, or for the next tile group
  assign step_open = phase == PHASE_FILTER && step != STEP_COUNT && step_enable && !slot_busy[open_parity];
  assign tile_open = phase == PHASE_TILE && tile_group != 4'd12 && !slot_busy[open_parity];

  always_comb begin
    slot_open = '0;
    if (step_open || tile_open) begin
      slot_open[open_parity] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
      tile_group <= 4'd0;
      open_parity <= 1'b0;
    end else if (step_start) begin
      step <= 6'd0;
      tile_group <= 4'd0;
      open_parity <= 1'b0;
    end else begin
      if (phase == PHASE_FILTER && step != STEP_COUNT && (!step_enable || step_open)) begin
        step <= step + 6'd1;
      end
      if (tile_open) begin
        tile_group <= tile_group + 4'd1;
      end
      if (filter_finished) begin
        open_parity <= 1'b0;
      end else if (step_open || tile_open) begin
        open_parity <= !open_parity;
      end
    end
  end

  // Tile groups: eight of two luma rows, then four of four chroma rows
  logic [1:0]       tile_kind;
  logic [1:0]       tile_plane;
  logic signed [5:0] tile_first_row;

  always_comb begin
    if (tile_group < 4'd8) begin
      tile_kind = SLOT_TILE_LUMA;
      tile_plane = 2'd0;
      tile_first_row = 6'(signed'({2'd0, tile_group[2:0], 1'b0})) - 6'sd4;
    end else begin
      tile_kind = SLOT_TILE_CHROMA;
      tile_plane = tile_group[1] ? 2'd2 : 2'd1;
      tile_first_row = tile_group[0] ? 6'sd0 : -6'sd4;
    end
  end

  // Write buffers, one a slot parity, for the segments between their first line and their last write
  logic [1:0]            buffer_busy;
  segment_t [1:0]        buffer_segment;
  logic [1:0][4:0]       buffer_age;
  logic [1:0][2:0]       buffer_returned;
  logic [1:0][3:0]       buffer_item;
  logic [1:0][3:0][5:0][7:0] buffer_data;

  // Fill items of each slot
  word_t [1:0]        item_word;
  logic [1:0]         item_skip;
  logic [1:0]         item_last;
  logic [1:0]         item_double;
  destination_t [1:0] item_destination;
  logic [1:0]         item_transfer;
  word_t [1:0]        item_transfer_word;
  logic signed [1:0][5:0] item_row;
  logic signed [1:0][4:0] item_column_low;
  logic signed [1:0][4:0] item_column_high;

  for (genvar s = 0; s < 2; s++) begin : g_items
    always_comb begin
      logic [3:0]        i;
      segment_t          seg;
      logic signed [5:0] row;
      logic signed [2:0] column;
      logic              shared;
      logic              has_data;
      i = slot_item[s];
      seg = slot_segment[s];
      row = 6'sd0;
      column = seg.block_column;
      item_skip[s] = 1'b0;
      item_last[s] = 1'b0;
      item_double[s] = slot_kind[s] == SLOT_VERTICAL && seg.block_column[0] && seg.block_column != -3'sd1;
      item_destination[s] = '0;
      item_destination[s].enable = 1'b1;
      item_transfer[s] = 1'b0;
      item_transfer_word[s] = '0;
      has_data = 1'b1;
      case (slot_kind[s])
        SLOT_HORIZONTAL: begin
          // Memory rows of the segment, landing across its lines at one position each
          row = 6'(signed'({seg.block_row, 2'b00})) - 6'sd4 + 6'(i[2:0]);
          item_last[s] = i == (seg.strong_mode ? 4'd7 : 4'd6);
          item_destination[s].by_position = 1'b1;
          item_destination[s].position = i[2:0];
        end
        SLOT_VERTICAL: begin
          // Rows of the segment, one word a block, or one for both where they share it
          row = 6'(signed'({seg.block_row, 2'b00})) + 6'(i[2:1]);
          shared = seg.block_column[0] && seg.block_column != -3'sd1;
          column = i[0] ? seg.block_column : seg.block_column - 3'sd1;
          item_last[s] = i == (shared ? 4'd6 : 4'd7);
          item_destination[s].line_p = i[2:1];
          item_destination[s].line_q = i[2:1];
          item_destination[s].write_p = !i[0];
          item_destination[s].source_p = shared ? 1'b0 : (column < 0 ? 1'b1 : column[0]);
          item_destination[s].write_q = i[0] || shared;
          item_destination[s].source_q = shared ? 1'b1 : column[0];
        end
        SLOT_TILE_LUMA: begin
          // Left word, first and second half-row word of each of two rows
          row = slot_tile_row[s] + (i >= 4'd3 ? 6'sd1 : 6'sd0);
          item_last[s] = i == 4'd5;
          item_destination[s].line_p = {i >= 4'd3, 1'b0};
          item_destination[s].line_q = {i >= 4'd3, 1'b0};
          case (i)
            4'd0, 4'd3: begin
              column = -3'sd1;
              item_destination[s].write_p = 1'b1;
              item_destination[s].source_p = 1'b1;
              has_data = left_exists && (row < 0 ? row_valid_above : row_valid_own);
            end
            4'd1, 4'd4: begin
              column = 3'sd0;
              item_destination[s].write_q = 1'b1;
              item_destination[s].source_q = 1'b0;
              item_destination[s].line_p = {i >= 4'd3, 1'b1};
              item_destination[s].write_p = 1'b1;
              item_destination[s].source_p = 1'b1;
              has_data = column_valid_own && (row < 0 ? row_valid_above : row_valid_own);
            end
            default: begin
              column = 3'sd2;
              item_destination[s].line_q = {i >= 4'd3, 1'b1};
              item_destination[s].write_q = 1'b1;
              item_destination[s].source_q = 1'b0;
              item_transfer[s] = 1'b1;
              has_data = column_valid_own && (row < 0 ? row_valid_above : row_valid_own);
            end
          endcase
        end
        default: begin
          // Left word and row word of each of four rows
          row = slot_tile_row[s] + 6'(i[2:1]);
          item_last[s] = i == 4'd7;
          item_destination[s].line_p = i[2:1];
          item_destination[s].line_q = i[2:1];
          if (!i[0]) begin
            column = -3'sd1;
            item_destination[s].write_p = 1'b1;
            item_destination[s].source_p = 1'b1;
            has_data = left_exists && (row < 0 ? row_valid_above : row_valid_own);
          end else begin
            column = 3'sd0;
            item_destination[s].write_q = 1'b1;
            item_destination[s].source_q = 1'b0;
            item_transfer[s] = 1'b1;
            has_data = column_valid_own && (row < 0 ? row_valid_above : row_valid_own);
          end
        end
      endcase
      if (!has_data) begin
        item_skip[s] = 1'b1;
      end
      item_row[s] = row;
      item_column_low[s] = 5'(signed'({column, 2'b00}));
      item_column_high[s] = 5'(signed'({column, 2'b00})) + (slot_kind[s] == SLOT_VERTICAL && seg.block_column[0]
                            && seg.block_column != -3'sd1 ? 5'sd7 : 5'sd3);
      item_word[s] = word_of(slot_kind[s] == SLOT_TILE_CHROMA || slot_kind[s] == SLOT_TILE_LUMA
                             ? (slot_kind[s] == SLOT_TILE_LUMA ? 2'd0 : slot_segment[s].plane)
                             : seg.plane, row, column, dbk_x, left_set);
      item_transfer_word[s] = word_of(slot_kind[s] == SLOT_TILE_LUMA ? 2'd0 : slot_segment[s].plane,
                                      row, -3'sd1, dbk_x, !left_set);
    end
  end

  // Whether a region of pass pixels meets the write region of a segment in a buffer
  function automatic logic overlaps(input logic signed [5:0] row_low, input logic signed [5:0] row_high,
                                    input logic signed [4:0] column_low, input logic signed [4:0] column_high,
                                    input segment_t seg);
    logic signed [5:0] edge_line;
    logic signed [5:0] across_low;
    logic signed [5:0] across_high;
    logic signed [5:0] along_low;
    logic signed [5:0] along_high;
    logic signed [3:0] reach;
    reach = (seg.strong_mode && seg.plane == 2'd0) ? 4'sd3 : 4'sd2;
    if (seg.vertical) begin
      edge_line = 6'(signed'({seg.block_column, 2'b00}));
      along_low = 6'(signed'({seg.block_row, 2'b00}));
    end else begin
      edge_line = 6'(signed'({seg.block_row, 2'b00}));
      along_low = 6'(signed'({seg.block_column, 2'b00}));
    end
    across_low = edge_line - 6'(reach);
    across_high = edge_line + 6'(reach) - 6'sd1;
    along_high = along_low + 6'sd3;
    if (seg.vertical) begin
      return !(row_high < along_low || row_low > along_high
               || 6'(column_high) < across_low || 6'(column_low) > across_high);
    end
    return !(row_high < across_low || row_low > across_high
             || 6'(column_high) < along_low || 6'(column_low) > along_high);
  endfunction

  // Reads blocked by an earlier segment's write that the slot will not see returned
  logic [1:0] item_blocked;

  for (genvar s = 0; s < 2; s++) begin : g_blocked
    always_comb begin
      item_blocked[s] = 1'b0;
      for (int w = 0; w < 2; w++) begin
        if (slot_wait_buffer[s][w] && buffer_busy[w] && slot_segment[s].plane == buffer_segment[w].plane
            && overlaps(item_row[s], item_row[s], item_column_low[s], item_column_high[s], buffer_segment[w])) begin
          item_blocked[s] = 1'b1;
        end
      end
    end
  end

  // Channels: the MB buffer and the line banks each take one access a cycle, writes first
  read_tag_t [2:0] mb_pipe;
  read_tag_t [2:0] line_pipe;
  logic            transfer_write;
  logic            mb_write;
  logic            line_write;
  logic            record_read;
  logic            record_write;
  logic [1:0]      issue_mb;
  logic [1:0]      issue_line;
  logic [1:0]      slot_wants;
  logic [1:0]      share_mb;
  logic [1:0]      share_line;

  assign transfer_write = line_pipe[2].valid && line_pipe[2].transfer || mb_pipe[2].valid && mb_pipe[2].transfer;

  always_comb begin
    logic older;
    logic younger;
    older = phase == PHASE_TILE ? emit_parity : feed_parity;
    for (int s = 0; s < 2; s++) begin
      slot_wants[s] = slot_busy[s] && !slot_filled[s] && slot_item[s] != 4'd8 && !item_skip[s] && !item_blocked[s]
                    && !(slot_kind[s] == SLOT_TILE_LUMA && slot_item[s] >= 4'd6);
    end
    issue_mb = '0;
    issue_line = '0;
    share_mb = '0;
    share_line = '0;
    younger = !older;
    // Older slot first on each channel
    if (slot_wants[older]) begin
      if (item_word[older].is_mb && !mb_write) begin
        issue_mb[older] = 1'b1;
      end else if (!item_word[older].is_mb && !line_write && !transfer_write && !record_read && !record_write) begin
        issue_line[older] = 1'b1;
      end
    end
    if (slot_wants[younger]) begin
      if (item_word[younger].is_mb && !mb_write && !issue_mb[older]) begin
        issue_mb[younger] = 1'b1;
      end else if (!item_word[younger].is_mb && !line_write && !transfer_write && !record_read && !record_write
                   && !issue_line[older]) begin
        issue_line[younger] = 1'b1;
      end
    end
    // Two transfers would land together and need two line writes in one cycle
    if ((issue_mb[younger] || issue_line[younger]) && item_transfer[younger]
        && (issue_mb[older] || issue_line[older]) && item_transfer[older]) begin
      issue_mb[younger] = 1'b0;
      issue_line[younger] = 1'b0;
    end
    // One read serves both slots where both wait for the same word
    for (int s = 0; s < 2; s++) begin
      logic other;
      other = s == 0;
      if ((issue_mb[other] || issue_line[other]) && slot_wants[s] && !issue_mb[s] && !issue_line[s]
          && item_word[s][12:1] == item_word[other][12:1] && !item_transfer[s]) begin
        share_mb[s] = issue_mb[other];
        share_line[s] = issue_line[other];
      end
    end
  end

  // Advance each slot's item pointer
  logic [1:0] item_done;

  for (genvar s = 0; s < 2; s++) begin : g_item_done
    assign item_done[s] = slot_busy[s] && !slot_filled[s] && slot_item[s] != 4'd8
                       && (issue_mb[s] || issue_line[s] || share_mb[s] || share_line[s]
                           || item_skip[s] || (slot_kind[s] == SLOT_TILE_LUMA && slot_item[s] >= 4'd6));
  end

  // Tags of the reads issued this cycle
  read_tag_t mb_issue_tag;
  read_tag_t line_issue_tag;

  always_comb begin
    mb_issue_tag = '0;
    line_issue_tag = '0;
    for (int s = 0; s < 2; s++) begin
      if (issue_mb[s] || share_mb[s]) begin
        mb_issue_tag.valid = 1'b1;
        mb_issue_tag.slot[s] = item_destination[s];
        if (issue_mb[s] && item_transfer[s]) begin
          mb_issue_tag.transfer = 1'b1;
          mb_issue_tag.transfer_high = 1'b1;
          mb_issue_tag.transfer_bank = item_transfer_word[s].bank;
          mb_issue_tag.transfer_address = item_transfer_word[s].address;
        end
      end
      if (issue_line[s] || share_line[s]) begin
        line_issue_tag.valid = 1'b1;
        line_issue_tag.bank = item_word[s].bank;
        line_issue_tag.slot[s] = item_destination[s];
        if (issue_line[s] && item_transfer[s]) begin
          line_issue_tag.transfer = 1'b1;
          line_issue_tag.transfer_high = 1'b1;
          line_issue_tag.transfer_bank = item_transfer_word[s].bank;
          line_issue_tag.transfer_address = item_transfer_word[s].address;
        end
      end
    end
    if (record_read) begin
      line_issue_tag.valid = 1'b1;
      line_issue_tag.bank = {2'b10, record_bank};
      line_issue_tag.record = 1'b1;
    end
  end

  // Copies of the MB's bottom rows to the line banks at the end of a normal pass
  logic [4:0] store_item;
  logic       store_read;
  logic [5:0] store_mb_address;
  logic [2:0] store_bank;
  logic [7:0] store_address;

  always_comb begin
    logic [1:0] row;
    row = store_item[2:1];
    store_mb_address = 6'd0;
    store_bank = 3'd0;
    store_address = 8'd0;
    if (store_item < 5'd8) begin
      store_mb_address = 6'({2'b11, row, store_item[0]});
      store_bank = {1'b0, row};
      store_address = {dbk_x, store_item[0]};
    end else if (store_item < 5'd12) begin
      store_mb_address = 6'd36 + 6'(store_item[1:0]);
      store_bank = {1'b0, store_item[1:0]};
      store_address = 8'(dbk_x) + 8'd160;
    end else begin
      store_mb_address = 6'd44 + 6'(store_item[1:0]);
      store_bank = {2'b10, store_item[1]};
      store_address = 8'(dbk_x) + (store_item[0] ? 8'd80 : 8'd0);
    end
  end

  assign store_read = phase == PHASE_STORE && store_item < 5'd16 && !mb_write;
  assign record_write = phase == PHASE_STORE && store_item == 5'd16 && !transfer_write
                     && !mb_pipe[0].valid && !mb_pipe[1].valid;
  assign store_finished = phase == PHASE_STORE && store_item == 5'd17;
  assign record_read = phase == PHASE_RECORD && deferred_active && record_wait == 3'd0;
  assign record_landed = line_pipe[2].valid && line_pipe[2].record;
  assign record_capture = record_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_item <= 5'd0;
    end else if (step_start) begin
      store_item <= 5'd0;
    end else if (store_read || record_write) begin
      store_item <= store_item + 5'd1;
    end
  end

  read_tag_t store_tag;

  always_comb begin
    store_tag = '0;
    store_tag.valid = 1'b1;
    store_tag.transfer = 1'b1;
    store_tag.transfer_high = 1'b0;
    store_tag.transfer_bank = store_bank;
    store_tag.transfer_address = store_address;
  end

  // Track reads until their data lands. The valid bits and the first stage load in every cycle; the
  // later stages' fields are clocked only when a valid tag moves into them, and are read only with
  // their stage's valid bit
  read_tag_t [2:0] mb_stage;
  read_tag_t [2:0] line_stage;
  logic [2:0]      mb_stage_valid;
  logic [2:0]      line_stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_stage[0] <= '0;
      line_stage[0] <= '0;
      mb_stage_valid <= '0;
      line_stage_valid <= '0;
    end else begin
      mb_stage[0] <= store_read ? store_tag : mb_issue_tag;
      line_stage[0] <= line_issue_tag;
      mb_stage_valid <= {mb_stage_valid[1:0], store_read || mb_issue_tag.valid};
      line_stage_valid <= {line_stage_valid[1:0], line_issue_tag.valid};
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_pipe_stage
    logic mb_stage_clk;
    logic line_stage_clk;

    clock_gate u_mb_gate (
      .clk         (clk),
      .enable      (mb_stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (mb_stage_clk)
    );

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (line_stage_clk)
    );

    always_ff @(posedge mb_stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        mb_stage[stage] <= '0;
      end else begin
        mb_stage[stage] <= mb_stage[stage-1];
      end
    end

    always_ff @(posedge line_stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_stage[stage] <= '0;
      end else begin
        line_stage[stage] <= line_stage[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      mb_pipe[stage] = mb_stage[stage];
      mb_pipe[stage].valid = mb_stage_valid[stage];
      line_pipe[stage] = line_stage[stage];
      line_pipe[stage].valid = line_stage_valid[stage];
    end
  end

  // A landing transfer comes from the line channel only when that channel's last stage is valid
  logic line_transfer;

  assign line_transfer = line_pipe[2].valid && line_pipe[2].transfer;

  // Read data captured straight from the macros
  logic [63:0]      mb_capture0;
  logic [63:0]      mb_capture1;
  logic [5:0][63:0] line_capture;
  logic [63:0]      mb_landed_word;

  deblock_gated_register #(.WIDTH(64)) u_mb_capture0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (mb_pipe[1].valid && !dbk_mb_buffer),
    .d       (mb_buffer0_rdata),
    .q       (mb_capture0)
  );

  deblock_gated_register #(.WIDTH(64)) u_mb_capture1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (mb_pipe[1].valid && dbk_mb_buffer),
    .d       (mb_buffer1_rdata),
    .q       (mb_capture1)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_line_capture
    deblock_gated_register #(.WIDTH(64)) u_capture (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (line_pipe[1].valid && line_pipe[1].bank == 3'(bank)),
      .d       (line_rdata[bank]),
      .q       (line_capture[bank])
    );
  end

  assign mb_landed_word = dbk_mb_buffer ? mb_capture1 : mb_capture0;
  assign line_landed_word = line_capture[line_pipe[2].bank];

  // Write-back items of each buffer
  logic [1:0]        drain_ready;
  logic [1:0]        drain_last;
  logic [1:0]        drain_skip;
  word_t [1:0]       drain_word;
  logic [1:0][63:0]  drain_data;
  logic [1:0][7:0]   drain_mask;

  for (genvar w = 0; w < 2; w++) begin : g_drain
    always_comb begin
      segment_t          seg;
      logic [3:0]        i;
      logic [2:0]        position;
      logic signed [5:0] row;
      logic signed [2:0] column;
      logic              shared;
      logic [2:0]        first;
      logic [2:0]        final_position;
      logic [7:0]        span;
      logic [5:0][7:0]   line_values;
      logic [7:0][7:0]   line_word;
      logic [7:0]        line_span;
      logic [3:0][7:0]   half_values;
      logic              high_half;
      seg = buffer_segment[w];
      i = buffer_item[w];
      position = 3'd0;
      shared = 1'b0;
      line_values = '0;
      line_word = '0;
      line_span = '0;
      half_values = '0;
      high_half = 1'b0;
      row = 6'sd0;
      drain_ready[w] = 1'b0;
      // Positions 1 to 6 of the lane hold p2 to q2, and the span is what the segment can change
      if (seg.strong_mode && seg.plane == 2'd0) begin
        first = 3'd1;
        final_position = 3'd6;
      end else begin
        first = 3'd2;
        final_position = 3'd5;
      end
      span = '0;
      for (int n = 0; n < 8; n++) begin
        span[n] = 3'(n) >= first && 3'(n) <= final_position;
      end
      drain_data[w] = '0;
      drain_mask[w] = '0;
      drain_skip[w] = 1'b0;
      drain_last[w] = 1'b0;
      column = seg.block_column;
      if (!seg.vertical) begin
        // One position of all four lines is a half row of memory
        position = first + 3'(i);
        row = 6'(signed'({seg.block_row, 2'b00})) - 6'sd4 + 6'(position);
        drain_ready[w] = buffer_returned[w] == 3'd4;
        drain_last[w] = position == final_position;
        // Each part-select has a fixed place, and the half is chosen as a whole
        for (int k = 0; k < 4; k++) begin
          half_values[k] = buffer_data[w][k][position - 3'd1];
        end
        high_half = column < 0 || column[0];
        drain_data[w] = high_half ? {half_values, 32'd0} : {32'd0, half_values};
        drain_mask[w] = high_half ? 8'hF0 : 8'h0F;
      end else begin
        // One line is a row of memory, in the p block's word and the q block's word
        row = 6'(signed'({seg.block_row, 2'b00})) + 6'(i[2:1]);
        shared = seg.block_column[0] && seg.block_column != -3'sd1;
        drain_ready[w] = buffer_returned[w] > {1'b0, i[2:1]};
        drain_last[w] = i == 4'd7 || (shared && i == 4'd6);
        drain_skip[w] = shared && i[0];
        line_values = buffer_data[w][i[2:1]];
        if (!i[0]) begin
          column = seg.block_column - 3'sd1;
        end
        line_word = {8'd0, line_values, 8'd0};
        for (int n = 0; n < 8; n++) begin
          line_span[n] = span[n] && (shared || (n < 4) == !i[0]);
        end
        if (shared) begin
          drain_data[w] = line_word;
          drain_mask[w] = line_span;
        end else if (i[0]) begin
          // Edges 0 and 2 only: the q half of the line, positions 4 to 7, into the low half of block 0 or 2
          drain_data[w] = {32'd0, line_word[7:4]};
          drain_mask[w] = {4'd0, line_span[7:4]};
        end else begin
          // and the p half, positions 0 to 3, into the high half of the left column or of block 1
          drain_data[w] = {line_word[3:0], 32'd0};
          drain_mask[w] = {line_span[3:0], 4'd0};
        end
      end
      drain_word[w] = word_of(seg.plane, row, column, dbk_x, left_set);
    end
  end

  // Pick the writes of this cycle, the older buffer first on each channel
  logic [1:0] write_mb;
  logic [1:0] write_line;
  logic [1:0] drain_advance;

  always_comb begin
    logic older;
    logic younger;
    logic [1:0] wants;
    older = feed_parity;
    younger = !older;
    for (int w = 0; w < 2; w++) begin
      wants[w] = buffer_busy[w] && drain_ready[w] && !drain_skip[w] && buffer_item[w] != 4'd15;
    end
    write_mb = '0;
    write_line = '0;
    if (wants[older]) begin
      if (drain_word[older].is_mb) begin
        write_mb[older] = 1'b1;
      end else begin
        write_line[older] = 1'b1;
      end
    end
    if (wants[younger]) begin
      if (drain_word[younger].is_mb && !write_mb[older]) begin
        write_mb[younger] = 1'b1;
      end else if (!drain_word[younger].is_mb && !write_line[older]) begin
        write_line[younger] = 1'b1;
      end
    end
    for (int w = 0; w < 2; w++) begin
      drain_advance[w] = write_mb[w] || write_line[w]
                      || (buffer_busy[w] && drain_ready[w] && drain_skip[w] && buffer_item[w] != 4'd15);
    end
  end

  assign mb_write = write_mb != 2'b00;
  assign line_write = write_line != 2'b00;

  // Drive the macros from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbd_en <= 1'b0;
      mbd_we <= 1'b0;
      line_en <= '0;
      line_we <= '0;
    end else begin
      mbd_en <= mb_write || issue_mb != 2'b00 || store_read;
      mbd_we <= mb_write;
      for (int bank = 0; bank < 6; bank++) begin
        line_en[bank] <= 1'b0;
        line_we[bank] <= 1'b0;
      end
      if (transfer_write) begin
        line_en[line_transfer ? line_pipe[2].transfer_bank : mb_pipe[2].transfer_bank] <= 1'b1;
        line_we[line_transfer ? line_pipe[2].transfer_bank : mb_pipe[2].transfer_bank] <= 1'b1;
      end else if (record_write) begin
        line_en[{2'b10, record_bank}] <= 1'b1;
        line_we[{2'b10, record_bank}] <= 1'b1;
      end else if (line_write) begin
        line_en[drain_word[write_line[1]].bank] <= 1'b1;
        line_we[drain_word[write_line[1]].bank] <= 1'b1;
      end else if (line_issue_tag.valid) begin
        line_en[line_issue_tag.bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic       which;
    if (mb_write) begin
      which = write_mb[1];
      mbd_addr <= drain_word[which].address[5:0];
      mbd_wdata <= drain_data[which];
      mbd_wmask <= drain_mask[which];
    end else if (store_read) begin
      mbd_addr <= store_mb_address;
    end else if (issue_mb != 2'b00) begin
      mbd_addr <= item_word[issue_mb[1]].address[5:0];
    end
    if (transfer_write) begin
      line_addr[line_transfer ? line_pipe[2].transfer_bank : mb_pipe[2].transfer_bank]
        <= line_transfer ? line_pipe[2].transfer_address : mb_pipe[2].transfer_address;
    end else if (record_write) begin
      line_addr[{2'b10, record_bank}] <= record_address;
    end else if (line_write) begin
      which = write_line[1];
      line_addr[drain_word[which].bank] <= drain_word[which].address;
    end else if (record_read) begin
      line_addr[{2'b10, record_bank}] <= record_address;
    end else if (line_issue_tag.valid) begin
      line_addr[line_issue_tag.bank] <= item_word[issue_line[1] || (share_line[1] && !issue_line[0])].address;
    end
  end

  // Write data and mask of the line banks, one register a pair of banks (release 1.3)
  // Banks 2p and 2p+1 face one channel, and each pair's register loads only for a write to that pair, in the cycle
  // that sets the bank's write enable, so that no write data net crosses a strip.
  logic [2:0]  line_write_bank;
  logic        line_write_any;
  logic [63:0] line_write_data;
  logic [7:0]  line_write_mask;

  always_comb begin
    line_write_any = transfer_write || record_write || line_write;
    if (transfer_write) begin
      line_write_bank = line_transfer ? line_pipe[2].transfer_bank : mb_pipe[2].transfer_bank;
      line_write_data = line_transfer ? line_landed_word : mb_landed_word;
      line_write_mask = (line_transfer ? line_pipe[2].transfer_high : mb_pipe[2].transfer_high) ? 8'hF0 : 8'hFF;
    end else if (record_write) begin
      line_write_bank = {2'b10, record_bank};
      line_write_data = {48'd0, own_record_word};
      line_write_mask = '1;
    end else begin
      line_write_bank = drain_word[write_line[1]].bank;
      line_write_data = drain_data[write_line[1]];
      line_write_mask = drain_mask[write_line[1]];
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_line_pair
    logic pair_clk;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (line_write_any && line_write_bank[2:1] == 2'(pair)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      line_wdata[pair] <= line_write_data;
      line_wmask[pair] <= line_write_mask;
    end
  end

  // Feed the lane: a first pass over the four lines for the decision, a second one four cycles later
  logic       sum_busy;
  logic       sum_slot;
  logic [1:0] sum_index;
  logic [3:0] arith_valid;
  logic [3:0] arith_slot;
  logic [3:0][1:0] arith_index;
  logic       feed_start;
  logic       feed_hazard;
  segment_t   feed_segment;

  assign feed_segment = slot_segment[feed_parity];

  // A segment waits for the older one in the lane where that one writes what it reads
  always_comb begin
    logic other;
    logic aligned;
    logic signed [5:0] row_low;
    logic signed [5:0] row_high;
    logic signed [4:0] column_low;
    logic signed [4:0] column_high;
    logic signed [5:0] edge_line;
    other = !feed_parity;
    feed_hazard = 1'b0;
    if (feed_segment.vertical) begin
      edge_line = 6'(signed'({feed_segment.block_column, 2'b00}));
      row_low = 6'(signed'({feed_segment.block_row, 2'b00}));
      row_high = row_low + 6'sd3;
      column_low = 5'(edge_line - (feed_segment.strong_mode ? 6'sd4 : 6'sd3));
      column_high = 5'(edge_line + (feed_segment.strong_mode ? 6'sd3 : 6'sd2));
    end else begin
      edge_line = 6'(signed'({feed_segment.block_row, 2'b00}));
      row_low = edge_line - (feed_segment.strong_mode ? 6'sd4 : 6'sd3);
      row_high = edge_line + (feed_segment.strong_mode ? 6'sd3 : 6'sd2);
      column_low = 5'(signed'({feed_segment.block_column, 2'b00}));
      column_high = column_low + 5'sd3;
    end
    aligned = buffer_segment[other].vertical == feed_segment.vertical
           && (feed_segment.vertical ? buffer_segment[other].block_row == feed_segment.block_row
                                     : buffer_segment[other].block_column == feed_segment.block_column);
    if (buffer_busy[other] && buffer_segment[other].plane == feed_segment.plane
        && overlaps(row_low, row_high, column_low, column_high, buffer_segment[other])) begin
      if (aligned) begin
        feed_hazard = buffer_age[other] < 5'(RETURN_DELAY);
      end else begin
        feed_hazard = buffer_age[other] < 5'(RETURN_DELAY + 3);
      end
    end
  end

  assign feed_start = phase == PHASE_FILTER && slot_busy[feed_parity] && slot_filled[feed_parity]
                   && !sum_busy && !buffer_busy[feed_parity] && !feed_hazard;

  // The first line is read in the cycle of the start, the other three in the cycles after it
  logic       read_valid;
  logic       read_slot;
  logic [1:0] read_index;

  assign read_valid = feed_start || sum_busy;
  assign read_slot = feed_start ? feed_parity : sum_slot;
  assign read_index = feed_start ? 2'd0 : sum_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_busy <= 1'b0;
      sum_slot <= 1'b0;
      sum_index <= 2'd0;
      feed_parity <= 1'b0;
      arith_valid <= '0;
    end else if (step_start) begin
      sum_busy <= 1'b0;
      sum_index <= 2'd0;
      feed_parity <= 1'b0;
      arith_valid <= '0;
    end else begin
      if (feed_start) begin
        sum_busy <= 1'b1;
        sum_slot <= feed_parity;
        sum_index <= 2'd1;
        feed_parity <= !feed_parity;
      end else if (sum_busy) begin
        sum_index <= sum_index + 2'd1;
        if (sum_index == 2'd3) begin
          sum_busy <= 1'b0;
        end
      end
      arith_valid <= {arith_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    arith_slot <= {arith_slot[2:0], read_slot};
    arith_index <= {arith_index[2:0], read_index};
  end

  // Slot reads of the lane and the tile
  logic [7:0][7:0] read_line_a;
  logic [7:0][7:0] read_line_b;
  logic            tile_read_slot;
  logic [1:0]      tile_read_line;
  logic            tile_emit;

  assign read_line_a = tile_emit ? slot_data[tile_read_slot][tile_read_line] : slot_data[read_slot][read_index];
  assign read_line_b = slot_data[arith_slot[3]][arith_index[3]];

  // Lane
  logic            result_valid;
  logic            result_tag;
  logic [1:0]      result_index;
  logic [7:0][7:0] result_line;
  logic [1:0][3:0][8:0] lane_alpha;
  logic [1:0][4:0] lane_beta;
  logic [1:0][6:0] lane_beta2;
  logic [1:0][3:0] lane_lim_p;
  logic [1:0][3:0] lane_lim_q;
  logic [1:0][3:0] lane_dither;
  logic [1:0]      lane_chroma;
  logic [1:0]      lane_strong;

  for (genvar w = 0; w < 2; w++) begin : g_lane_parameters
    assign lane_alpha[w] = buffer_segment[w].alpha_limit;
    assign lane_beta[w] = buffer_segment[w].beta;
    assign lane_beta2[w] = buffer_segment[w].beta2;
    assign lane_lim_p[w] = buffer_segment[w].lim_p;
    assign lane_lim_q[w] = buffer_segment[w].lim_q;
    assign lane_dither[w] = buffer_segment[w].dither;
    assign lane_chroma[w] = buffer_segment[w].plane != 2'd0;
    assign lane_strong[w] = buffer_segment[w].strong_mode;
  end

  deblock_edge_filter u_edge_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .alpha_limit  (lane_alpha),
    .beta         (lane_beta),
    .beta2        (lane_beta2),
    .lim_p        (lane_lim_p),
    .lim_q        (lane_lim_q),
    .dither       (lane_dither),
    .chroma       (lane_chroma),
    .strong_mode  (lane_strong),
    .sum_valid    (read_valid),
    .sum_tag      (read_slot),
    .sum_index    (read_index),
    .sum_line     (read_line_a),
    .line_valid   (arith_valid[3]),
    .line_tag     (arith_slot[3]),
    .line_index   (arith_index[3]),
    .line         (read_line_b),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_index (result_index),
    .result       (result_line)
  );

  // Write buffers
  for (genvar w = 0; w < 2; w++) begin : g_buffers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_busy[w] <= 1'b0;
        buffer_age[w] <= 5'd0;
        buffer_returned[w] <= 3'd0;
        buffer_item[w] <= 4'd0;
      end else if (step_start) begin
        buffer_busy[w] <= 1'b0;
      end else if (feed_start && feed_parity == 1'(w)) begin
        buffer_busy[w] <= 1'b1;
        buffer_age[w] <= 5'd0;
        buffer_returned[w] <= 3'd0;
        buffer_item[w] <= 4'd0;
      end else if (buffer_busy[w]) begin
        // The age counts up to the latest start that the hazard check compares with
        if (buffer_age[w] != 5'(RETURN_DELAY + 3)) begin
          buffer_age[w] <= buffer_age[w] + 5'd1;
        end
        if (result_valid && result_tag == 1'(w)) begin
          buffer_returned[w] <= buffer_returned[w] + 3'd1;
        end
        if (drain_advance[w]) begin
          if (drain_last[w]) begin
            buffer_item[w] <= 4'd15;
          end else begin
            buffer_item[w] <= buffer_item[w] + 4'd1;
          end
        end
        if (buffer_item[w] == 4'd15 && buffer_returned[w] == 3'd4) begin
          buffer_busy[w] <= 1'b0;
        end
      end
    end

    // The segment is read only while the buffer is busy, so it may load in every cycle of the filter
    // phase before the start that makes it busy: a start needs the buffer free and its parity due
    logic segment_clk;

    clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (phase == PHASE_FILTER && feed_parity == 1'(w) && !buffer_busy[w]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      buffer_segment[w] <= feed_segment;
    end

    for (genvar k = 0; k < 4; k++) begin : g_lines
      deblock_gated_register #(.WIDTH(48)) u_line (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (result_valid && result_tag == 1'(w) && result_index == 2'(k)),
        .d       (result_line[6:1]),
        .q       (buffer_data[w][k])
      );
    end
  end

  // Slot control
  for (genvar s = 0; s < 2; s++) begin : g_slots
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy[s] <= 1'b0;
        slot_filled[s] <= 1'b0;
        slot_item[s] <= 4'd0;
        slot_pending[s] <= 4'd0;
      end else if (step_start) begin
        slot_busy[s] <= 1'b0;
        slot_filled[s] <= 1'b0;
        slot_pending[s] <= 4'd0;
      end else begin
        logic [3:0] pending;
        pending = slot_pending[s];
        if (issue_mb[s] || issue_line[s] || share_mb[s] || share_line[s]) begin
          pending = pending + 4'd1;
        end
        if (mb_pipe[2].valid && mb_pipe[2].slot[s].enable) begin
          pending = pending - 4'd1;
        end
        if (line_pipe[2].valid && line_pipe[2].slot[s].enable) begin
          pending = pending - 4'd1;
        end
        if (slot_open[s]) begin
          slot_busy[s] <= 1'b1;
          slot_filled[s] <= 1'b0;
          // Normal-mode horizontal segments skip the outer rows, which the lane does not use
          slot_item[s] <= (phase == PHASE_FILTER && !step_segment.vertical && !step_segment.strong_mode) ? 4'd1 : 4'd0;
          pending = 4'd0;
        end else begin
          if (item_done[s]) begin
            slot_item[s] <= item_last[s] ? 4'd8 : slot_item[s] + (item_double[s] ? 4'd2 : 4'd1);
          end
          if (slot_busy[s] && !slot_filled[s] && slot_item[s] == 4'd8 && pending == 4'd0) begin
            slot_filled[s] <= 1'b1;
          end
          if (slot_release[s]) begin
            slot_busy[s] <= 1'b0;
            slot_filled[s] <= 1'b0;
          end
        end
        slot_pending[s] <= pending;
      end
    end

    // Kind, segment and tile row are read only while the slot is busy, so they may load in every cycle in
    // which the slot is free and due to open; the opening cycle is one of them
    logic open_clk;

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      ((phase == PHASE_FILTER || phase == PHASE_TILE) && open_parity == 1'(s) && !slot_busy[s]),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      slot_kind[s] <= phase == PHASE_TILE ? tile_kind : (step_segment.vertical ? SLOT_VERTICAL : SLOT_HORIZONTAL);
      slot_segment[s] <= step_segment;
      if (phase == PHASE_TILE) begin
        slot_segment[s].plane <= tile_plane;
      end
      slot_tile_row[s] <= tile_first_row;
    end

    always_ff @(posedge clk) begin
      if (slot_open[s]) begin
        // Writes already returned to a buffer will not reach this slot, so its reads wait for them
        for (int w = 0; w < 2; w++) begin
          slot_wait_buffer[s][w] <= buffer_busy[w] && (buffer_returned[w] != 3'd0 || (result_valid && result_tag == 1'(w)));
        end
      end else begin
        for (int w = 0; w < 2; w++) begin
          if (!buffer_busy[w]) begin
            slot_wait_buffer[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  // Release a slot after the second pass of its last line, or after its last tile beat
  logic beat_load;
  logic beat_last_of_group;

  always_comb begin
    slot_release = '0;
    if (arith_valid[3] && arith_index[3] == 2'd3) begin
      slot_release[arith_slot[3]] = 1'b1;
    end
    if (beat_load && beat_last_of_group) begin
      slot_release[tile_read_slot] = 1'b1;
    end
  end

  // Slot pixels: landed words, returned lines of the same orientation and of the other one
  // A slot takes at most one landed word a cycle, because it issues at most one read a cycle and shares a read
  // only in a cycle in which it issues none.
  for (genvar s = 0; s < 2; s++) begin : g_slot_pixels
    logic            land_valid;
    destination_t    land;
    logic [63:0]     land_word;
    logic [7:0][7:0] fill_line;
    logic [3:0][7:0] fill_column;
    logic [1:0]      patch_match;
    logic [1:0][3:0][7:0] patch_bus;
    logic [1:0][7:0] patch_span;
    logic            same_orientation;

    always_comb begin
      segment_t          seg;
      segment_t          back;
      logic signed [2:0] slot_row [2];
      logic signed [2:0] slot_column [2];
      logic signed [2:0] back_row [2];
      logic signed [2:0] back_column [2];
      logic              column_half;
      logic              back_half;
      logic [7:0]        span;
      seg = slot_segment[s];
      back = buffer_segment[result_tag];

      // The landed word and its halves
      land_valid = (mb_pipe[2].valid && mb_pipe[2].slot[s].enable) || (line_pipe[2].valid && line_pipe[2].slot[s].enable);
      land = (mb_pipe[2].valid && mb_pipe[2].slot[s].enable) ? mb_pipe[2].slot[s] : line_pipe[2].slot[s];
      land_word = (mb_pipe[2].valid && mb_pipe[2].slot[s].enable) ? mb_landed_word : line_landed_word;
      column_half = seg.block_column < 0 || seg.block_column[0];
      fill_line[3:0] = land.source_p ? land_word[63:32] : land_word[31:0];
      fill_line[7:4] = land.source_q ? land_word[63:32] : land_word[31:0];
      fill_column = column_half ? land_word[63:32] : land_word[31:0];

      // The returned line's half whose block is this slot half's block
      slot_row[1] = seg.block_row;
      slot_column[1] = seg.block_column;
      slot_row[0] = seg.vertical ? seg.block_row : seg.block_row - 3'sd1;
      slot_column[0] = seg.vertical ? seg.block_column - 3'sd1 : seg.block_column;
      back_row[1] = back.block_row;
      back_column[1] = back.block_column;
      back_row[0] = back.vertical ? back.block_row : back.block_row - 3'sd1;
      back_column[0] = back.vertical ? back.block_column - 3'sd1 : back.block_column;
      same_orientation = seg.vertical == back.vertical;
      for (int n = 0; n < 8; n++) begin
        span[n] = (back.strong_mode && back.plane == 2'd0) ? (n >= 1 && n <= 6) : (n >= 2 && n <= 5);
      end
      for (int half = 0; half < 2; half++) begin
        patch_match[half] = 1'b0;
        back_half = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (slot_row[half] == back_row[b] && slot_column[half] == back_column[b]) begin
            patch_match[half] = result_valid && slot_busy[s] && !slot_kind[s][1] && seg.plane == back.plane;
            back_half = 1'(b);
          end
        end
        for (int j = 0; j < 4; j++) begin
          patch_bus[half][j] = result_line[4 * int'(back_half) + j];
          patch_span[half][j] = span[4 * int'(back_half) + j];
        end
        patch_span[half][7:4] = '0;
      end
    end

    // Row and column terms of every write, so that each pixel only combines one of each
    logic [3:0] along_row;
    logic [7:0] along_column;
    logic [3:0] across_row;
    logic [7:0] across_column;
    logic [3:0] land_row_p;
    logic [3:0] land_row_q;
    logic [7:0] land_position;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        along_row[k] = same_orientation && result_index == 2'(k);
        across_row[k] = !same_orientation && (patch_span[0][k] || patch_span[1][k]);
        land_row_p[k] = land_valid && !land.by_position && land.write_p && land.line_p == 2'(k);
        land_row_q[k] = land_valid && !land.by_position && land.write_q && land.line_q == 2'(k);
      end
      for (int n = 0; n < 8; n++) begin
        along_column[n] = patch_match[n / 4] && patch_span[n / 4][n % 4];
        across_column[n] = patch_match[n / 4] && result_index == 2'(n % 4);
        land_position[n] = land_valid && land.by_position && land.position == 3'(n);
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_line
      for (genvar n = 0; n < 8; n++) begin : g_pixel
        localparam int HALF = n / 4;
        localparam int INDEX = n % 4;
        logic       patch_along;
        logic       patch_across;
        logic       land_here;
        logic [7:0] value;

        assign patch_along = along_row[k] && along_column[n];
        assign patch_across = across_row[k] && across_column[n] && patch_span[HALF][k];
        assign land_here = !slot_flag[s][k][n] && ((HALF == 0 ? land_row_p[k] : land_row_q[k]) || land_position[n]);

        always_comb begin
          if (patch_along) begin
            value = patch_bus[HALF][INDEX];
          end else if (patch_across) begin
            value = patch_bus[HALF][k];
          end else if (land_position[n]) begin
            value = fill_column[k];
          end else begin
            value = fill_line[n];
          end
          if (slot_clear[s]) begin
            value = 8'd0;
          end
        end

        deblock_gated_register #(.WIDTH(8)) u_pixel (
          .clk     (clk),
          .scan_en (scan_en),
          .enable  (patch_along || patch_across || land_here || slot_clear[s]),
          .d       (value),
          .q       (slot_data[s][k][n])
        );

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            slot_flag[s][k][n] <= 1'b0;
          end else if (slot_open[s]) begin
            slot_flag[s][k][n] <= 1'b0;
          end else if (patch_along || patch_across) begin
            slot_flag[s][k][n] <= 1'b1;
          end
        end
      end
    end
  end

  // Halves of each tile line that have landed or have nothing to land, so that beats leave before the group is full
  logic [1:0][3:0][1:0] line_done;

  for (genvar s = 0; s < 2; s++) begin : g_line_done
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_done[s] <= '0;
      end else if (slot_open[s]) begin
        line_done[s] <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          for (int half = 0; half < 2; half++) begin
            logic hit;
            hit = 1'b0;
            if (mb_pipe[2].valid && mb_pipe[2].slot[s].enable && !mb_pipe[2].slot[s].by_position) begin
              hit = hit || (half == 0 ? mb_pipe[2].slot[s].write_p && mb_pipe[2].slot[s].line_p == 2'(k)
                                     : mb_pipe[2].slot[s].write_q && mb_pipe[2].slot[s].line_q == 2'(k));
            end
            if (line_pipe[2].valid && line_pipe[2].slot[s].enable && !line_pipe[2].slot[s].by_position) begin
              hit = hit || (half == 0 ? line_pipe[2].slot[s].write_p && line_pipe[2].slot[s].line_p == 2'(k)
                                     : line_pipe[2].slot[s].write_q && line_pipe[2].slot[s].line_q == 2'(k));
            end
            if (item_done[s] && item_skip[s]) begin
              hit = hit || (half == 0 ? item_destination[s].write_p && item_destination[s].line_p == 2'(k)
                                     : item_destination[s].write_q && item_destination[s].line_q == 2'(k));
            end
            if (hit) begin
              line_done[s][k][half] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // A tile group's slot starts from zero, which the beats send for positions outside the picture
  assign slot_clear = phase == PHASE_TILE ? slot_open : 2'b00;

  // End of filtering
  assign filter_finished = phase == PHASE_FILTER && step == STEP_COUNT && slot_busy == 2'b00
                        && buffer_busy == 2'b00 && !sum_busy && arith_valid == 4'd0;

  // Tile beats, four from each group's slot in order
  assign tile_read_slot = emit_parity;
  assign tile_emit = phase == PHASE_TILE && slot_busy[emit_parity] && (&line_done[emit_parity][tile_read_line]);
  assign beat_load = tile_emit && (!tile_valid || tile_ready);
  assign beat_last_of_group = tile_read_line == 2'd3;
  assign tile_finished = phase == PHASE_TILE && emit_group == 4'd12 && !transfer_write
                      && !mb_pipe[0].valid && !mb_pipe[1].valid && !line_pipe[0].valid && !line_pipe[1].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_group <= 4'd0;
      emit_parity <= 1'b0;
      tile_read_line <= 2'd0;
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      tile_first <= 1'b0;
    end else begin
      if (step_start) begin
        emit_group <= 4'd0;
        emit_parity <= 1'b0;
        tile_read_line <= 2'd0;
      end else if (beat_load) begin
        tile_read_line <= tile_read_line + 2'd1;
        if (beat_last_of_group) begin
          emit_group <= emit_group + 4'd1;
          emit_parity <= !emit_parity;
        end
      end
      if (beat_load) begin
        tile_valid <= 1'b1;
        tile_last <= emit_group == 4'd11 && beat_last_of_group;
        tile_first <= emit_group == 4'd0 && tile_read_line == 2'd0 && dbk_x == 7'd0 && dbk_y == 6'd0;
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
    .d       (read_line_a),
    .q       (tile_data)
  );


  // The write-back takes the line port without giving way to transfers, which only the tile phase reads,
  // and the vertical segments' halves have fixed places, since their edges are those of blocks 0 to 3
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(transfer_write && buffer_busy != 2'b00))
    else $error("left-column transfer while a write buffer is busy");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(feed_start && feed_segment.vertical && feed_segment.block_column < 0))
    else $error("vertical segment left of block 0");
  /* verilator lint_on SYNCASYNCNET */

endmodule
