// Motion-compensated interpolation

module interpolator
  import rv40_pkg::*;
#(
  parameter int INTERP_LANES = 6
)
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Step control
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              rec_active,
  // Only the type and the vectors of the record are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_record_t        rec_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              interp_done,
  output logic              ref_error,

  // Reference store
  input  logic [9:0]        ref_write_pointer,
  input  logic              ref_mb_end_valid,
  input  logic [9:0]        ref_mb_end_pointer,
  output logic              ref_mb_end_pop,
  output logic [9:0]        ref_release_pointer,
  output logic              ref_read_request,
  output logic [8:0]        ref_read_address,
  input  logic [63:0]       ref_bank0_rdata,
  input  logic [63:0]       ref_bank1_rdata,

  // Prediction writes into the reconstruction MB buffer
  output logic              pred_wr_en,
  output logic [5:0]        pred_wr_addr,
  output logic [63:0]       pred_wr_data,
  output logic [7:0]        pred_wr_mask
);

  if (INTERP_LANES < 4 || INTERP_LANES > 8) begin : g_lanes_check
    $error("INTERP_LANES must be 4 to 8");
  end

  localparam logic [1:0] OUT_WRITE   = 2'd0;
  localparam logic [1:0] OUT_STORE   = 2'd1;
  localparam logic [1:0] OUT_AVERAGE = 2'd2;

  localparam logic [5:0] LAST_WORD   = 6'd35;
  localparam logic [5:0] FIRST_CHROMA = 6'd26;
  localparam logic [9:0] QUADRANT_WORDS = 10'd36;

  typedef enum logic [2:0] {
    IDLE,
    FINISH,
    WAIT_END,
    READ,
    DRAIN
  } state_t;

  // Control of one read in flight
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [5:0] word;
    logic [1:0] quadrant;
    logic [1:0] out_mode;
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic [1:0] chroma_x;
    logic [1:0] chroma_y;
  } read_tag_t;

  state_t     state;
  logic       bidirectional;
  logic       backward_only;
  logic [9:0] mb_base;
  logic [9:0] mb_words;
  logic [9:0] segment_start;
  logic [9:0] word_pointer;
  logic [2:0] segment;
  logic [5:0] word_index;
  logic [6:0] writes_expected;
  logic [6:0] writes_seen;
  logic       fill_start;
  logic       overrun;

  // Decode the MB type at the step start
  logic inter_mb;
  logic bidir_mb;
  logic backward_mb;

  assign bidir_mb    = rec_record.mb_type == MB_BIDIR;
  assign backward_mb = rec_record.mb_type == MB_BACKWARD;
  assign inter_mb    = rec_active && (rec_record.mb_type == MB_FORWARD || rec_record.mb_type == MB_SKIP
                                      || backward_mb || bidir_mb);

  // Vector and output mode of the current segment
  logic           segment_backward;
  logic [1:0]     segment_quadrant;
  logic [1:0]     segment_out_mode;
  logic           last_segment;
  motion_vector_t segment_vector;

  assign segment_backward = bidirectional ? segment[0] : backward_only;
  assign segment_quadrant = bidirectional ? segment[2:1] : segment[1:0];
  assign last_segment     = bidirectional ? segment == 3'd7 : segment == 3'd3;
  assign segment_vector   = segment_backward ? rec_record.mv_backward[segment_quadrant]
                                             : rec_record.mv_forward[segment_quadrant];

  always_comb begin
    if (!bidirectional) begin
      segment_out_mode = OUT_WRITE;
    end else if (segment[0]) begin
      segment_out_mode = OUT_AVERAGE;
    end else begin
      segment_out_mode = OUT_STORE;
    end
  end

  // Halve the luma vector toward zero, and take chroma position (3,3) as (2,2) as RV40 does
  logic [1:0] chroma_frac_x;
  logic [1:0] chroma_frac_y;
  logic       chroma_corner;

  assign chroma_frac_x = 2'((segment_vector.x[2:0] + {2'd0, segment_vector.x[15]}) >> 1);
  assign chroma_frac_y = 2'((segment_vector.y[2:0] + {2'd0, segment_vector.y[15]}) >> 1);
  assign chroma_corner = chroma_frac_x == 2'd3 && chroma_frac_y == 2'd3;

  read_tag_t request_tag;

  always_comb begin
    request_tag.valid    = 1'b1;
    request_tag.bank     = word_pointer[8];
    request_tag.word     = word_index;
    request_tag.quadrant = segment_quadrant;
    request_tag.out_mode = segment_out_mode;
    request_tag.frac_x   = segment_vector.x[1:0];
    request_tag.frac_y   = segment_vector.y[1:0];
    request_tag.chroma_x = chroma_corner ? 2'd2 : chroma_frac_x;
    request_tag.chroma_y = chroma_corner ? 2'd2 : chroma_frac_y;
  end

  // Check the MB's end in the list against its type
  logic [9:0] expected_end;
  logic       store_full;
  logic       end_matches;

  assign expected_end = mb_base + mb_words;
  assign store_full   = 10'(ref_write_pointer - ref_release_pointer) == 10'd512;
  assign end_matches  = ref_mb_end_pointer == expected_end;

  logic [6:0] writes_now;

  assign writes_now = writes_seen + {6'd0, pred_wr_en};

  // Step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      interp_done         <= 1'b0;
      ref_error           <= 1'b0;
      ref_mb_end_pop      <= 1'b0;
      ref_release_pointer <= 10'd0;
      ref_read_request    <= 1'b0;
      ref_read_address    <= 9'd0;
      bidirectional       <= 1'b0;
      backward_only       <= 1'b0;
      mb_base             <= 10'd0;
      mb_words            <= 10'd0;
      segment_start       <= 10'd0;
      word_pointer        <= 10'd0;
      segment             <= 3'd0;
      word_index          <= 6'd0;
      writes_expected     <= 7'd0;
      writes_seen         <= 7'd0;
      fill_start          <= 1'b0;
      overrun             <= 1'b0;
    end else if (picture_start) begin
      state               <= IDLE;
      interp_done         <= 1'b0;
      ref_error           <= 1'b0;
      ref_mb_end_pop      <= 1'b0;
      ref_read_request    <= 1'b0;
      writes_seen         <= 7'd0;
      fill_start          <= 1'b0;
    end else begin
      ref_error        <= 1'b0;
      ref_mb_end_pop   <= 1'b0;
      ref_read_request <= 1'b0;
      fill_start       <= 1'b0;
      writes_seen      <= writes_now;

      case (state)
        IDLE: begin
          if (step_start) begin
            interp_done   <= 1'b0;
            bidirectional <= bidir_mb;
            backward_only <= backward_mb;
            mb_base       <= ref_release_pointer;
            mb_words      <= bidir_mb ? 10'd288 : 10'd144;
            segment_start <= ref_release_pointer;
            word_pointer  <= ref_release_pointer;
            segment       <= 3'd0;
            word_index    <= 6'd0;
            writes_seen   <= 7'd0;
            overrun       <= 1'b0;
            state         <= inter_mb ? WAIT_END : FINISH;
          end
        end

        FINISH: begin
          interp_done <= 1'b1;
          state       <= IDLE;
        end

        // The pop leaves the list one cycle later, so this state is left at once
        WAIT_END: begin
          if (ref_mb_end_valid) begin
            ref_mb_end_pop <= 1'b1;
            if (end_matches && !overrun) begin
              state <= READ;
            end else begin
              ref_error           <= 1'b1;
              ref_release_pointer <= ref_mb_end_pointer;
              fill_start          <= 1'b1;
              writes_expected     <= 7'd48;
              state               <= DRAIN;
            end
          end else if (store_full) begin
            // A full store without an MB end can only be one overlong MB, so drop its words until its end
            overrun             <= 1'b1;
            ref_release_pointer <= ref_write_pointer;
          end
        end

        READ: begin
          ref_read_request <= 1'b1;
          ref_read_address <= word_pointer[8:0];
          if (word_index == LAST_WORD) begin
            word_index <= 6'd0;
            segment    <= segment + 3'd1;
            if (last_segment) begin
              ref_release_pointer <= expected_end;
              writes_expected     <= 7'd64;
              state               <= DRAIN;
            end else if (!bidirectional) begin
              ref_release_pointer <= segment_start + QUADRANT_WORDS;
              segment_start       <= segment_start + QUADRANT_WORDS;
              word_pointer        <= segment_start + QUADRANT_WORDS;
            end else if (!segment[0]) begin
              ref_release_pointer <= segment_start + QUADRANT_WORDS;
              segment_start       <= segment_start + 10'd144;
              word_pointer        <= segment_start + 10'd144;
            end else begin
              segment_start       <= segment_start - 10'd108;
              word_pointer        <= segment_start - 10'd108;
            end
          end else begin
            word_index   <= word_index + 6'd1;
            word_pointer <= word_pointer + 10'd1;
          end
        end

        DRAIN: begin
          if (writes_now == writes_expected) begin
            interp_done <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Follow each read through the store's port registers and the macro. The valid bits and the first
  // stage load in every cycle; the later stages' fields are clocked only when a valid read moves into
  // them, and are read only with their stage's valid bit
  read_tag_t [3:0] tag_delay;
  read_tag_t [3:0] tag_stage;
  logic [3:0]      tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage[0] <= '0;
      tag_valid    <= '0;
    end else begin
      tag_stage[0] <= request_tag;
      tag_valid    <= {tag_valid[2:0], state == READ && !picture_start};
    end
  end

  for (genvar stage = 1; stage < 4; stage++) begin : g_tag_stage
    logic stage_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_stage[stage] <= '0;
      end else begin
        tag_stage[stage] <= tag_stage[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      tag_delay[stage] = tag_stage[stage];
      tag_delay[stage].valid = tag_valid[stage];
    end
  end

  // Capture the read data of each bank straight from the macro
  logic [1:0]  capture_gclk;
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (tag_delay[2].valid && !tag_delay[2].bank),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk[0])
  );

  clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (tag_delay[2].valid && tag_delay[2].bank),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk[1])
  );

  always_ff @(posedge capture_gclk[0]) begin
    bank0_word <= ref_bank0_rdata;
  end

  always_ff @(posedge capture_gclk[1]) begin
    bank1_word <= ref_bank1_rdata;
  end

  // Dispatch each word to the luma or chroma path
  read_tag_t   word_tag;
  logic [63:0] word_data;
  logic        luma_word;
  logic        chroma_word;
  logic [5:0]  chroma_index;
  logic        chroma_plane;
  logic [2:0]  chroma_row;

  assign word_tag     = tag_delay[3];
  assign word_data    = word_tag.bank ? bank1_word : bank0_word;
  assign luma_word    = word_tag.valid && word_tag.word < FIRST_CHROMA;
  assign chroma_word  = word_tag.valid && word_tag.word >= FIRST_CHROMA;
  assign chroma_index = word_tag.word - FIRST_CHROMA;
  assign chroma_plane = chroma_index >= 6'd5;
  assign chroma_row   = chroma_plane ? 3'(chroma_index - 6'd5) : chroma_index[2:0];

  logic        luma_valid;
  logic [2:0]  luma_row;
  logic [63:0] luma_data;
  logic [3:0]  luma_tag;

  interp_luma #(
    .LANES (INTERP_LANES)
  ) u_luma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .word_valid  (luma_word),
    .word_data   (word_data),
    .word_row    (word_tag.word[4:1]),
    .word_half   (word_tag.word[0]),
    .word_frac_x (word_tag.frac_x),
    .word_frac_y (word_tag.frac_y),
    .word_tag    ({word_tag.quadrant, word_tag.out_mode}),
    .row_valid   (luma_valid),
    .row_index   (luma_row),
    .row_data    (luma_data),
    .row_tag     (luma_tag)
  );

  logic        chroma_valid;
  logic [1:0]  chroma_out_row;
  logic        chroma_out_plane;
  logic [31:0] chroma_data;
  logic [3:0]  chroma_tag;

  interp_chroma u_chroma (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (chroma_word),
    .word_data     (word_data[39:0]),
    .word_row      (chroma_row),
    .word_plane    (chroma_plane),
    .word_frac_x   (word_tag.chroma_x),
    .word_frac_y   (word_tag.chroma_y),
    .word_tag      ({word_tag.quadrant, word_tag.out_mode}),
    .row_valid     (chroma_valid),
    .row_index     (chroma_out_row),
    .row_plane     (chroma_out_plane),
    .row_data      (chroma_data),
    .row_tag       (chroma_tag)
  );

  interp_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .luma_valid   (luma_valid),
    .luma_row     (luma_row),
    .luma_data    (luma_data),
    .luma_tag     (luma_tag),
    .chroma_valid (chroma_valid),
    .chroma_row   (chroma_out_row),
    .chroma_plane (chroma_out_plane),
    .chroma_data  (chroma_data),
    .chroma_tag   (chroma_tag),
    .fill_start   (fill_start),
    .pred_wr_en   (pred_wr_en),
    .pred_wr_addr (pred_wr_addr),
    .pred_wr_data (pred_wr_data),
    .pred_wr_mask (pred_wr_mask)
  );

  // Reads stay between the release and write pointers
  logic [9:0] request_pointer;

  always_ff @(posedge clk) begin
    request_pointer <= word_pointer;
  end

  assert property (@(posedge clk)
    !ref_read_request || 10'(request_pointer - mb_base) < 10'(ref_write_pointer - mb_base));

endmodule
