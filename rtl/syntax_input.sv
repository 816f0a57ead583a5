// Syntax stream input

module syntax_input
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Syntax stream
  input  logic [63:0]       syn_tdata,
  input  logic              syn_tvalid,
  input  logic              syn_tlast,
  output logic              syn_tready,

  // Step control from the sequencer, held from step_start to the next step_start
  input  logic              picture_start,
  input  logic              step_start,
  input  logic              syn_active,
  // The bank select is applied outside, at the macros
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              syn_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              syn_done,
  output mb_record_t        syn_record,
  output logic              syn_error,

  // Coefficient bank write port, steered to bank syn_bank
  output logic              coef_wr_en,
  output logic [7:0]        coef_wr_addr,
  output logic [31:0]       coef_wr_data
);

  localparam int HEADER_BEATS = 6;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    FILL,
    DISCARD,
    DONE
  } state_t;

  // Port register
  logic [63:0] port_data;
  logic        port_last;
  logic        port_valid;
  logic        ready_seen;
  logic        ready;
  logic        beat_in;

  always_ff @(posedge clk) begin
    port_data <= syn_tdata;
    port_last <= syn_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= syn_tvalid;
      ready_seen <= ready;
    end
  end

  assign beat_in    = port_valid & ready_seen;
  assign syn_tready = ready;

  // Skid buffer of two beats
  logic [64:0]      skid_entry0;
  logic [64:0]      skid_entry1;
  logic [1:0]       skid_clk;
  logic             skid_read;
  logic             skid_write;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             push;
  logic             pop;
  logic             take;
  logic             source_valid;
  logic [64:0]      source;

  assign source_valid    = (skid_count != 2'd0) | beat_in;
  assign source          = (skid_count != 2'd0) ? (skid_read ? skid_entry1 : skid_entry0) : {port_last, port_data};
  assign push            = beat_in & ~((skid_count == 2'd0) & take);
  assign pop             = take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (push & ~skid_write),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (push & skid_write),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_entry0 <= {port_last, port_data};
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_entry1 <= {port_last, port_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  // MB state
  state_t      state;
  state_t      state_next;
  logic [6:0]  beat;
  logic        half;
  logic [1:0]  row;
  logic        then_discard;
  logic        error;
  logic [24:0] pending;
  logic [4:0]  current_block;
  logic [6:0]  last_beat;
  mb_record_t  record;

  logic        filling;
  logic        receiving;
  logic        header_phase;
  logic        work;
  logic        beat_complete;
  logic        last_expected;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        fault;

  assign filling       = (state == FILL);
  assign receiving     = (state == RECEIVE);
  assign header_phase  = (beat < 7'(HEADER_BEATS));
  assign beat_data     = filling ? 64'd0 : source[63:0];
  assign beat_last     = ~filling & source[64];
  assign work          = filling | (receiving & source_valid);
  assign beat_complete = work & (header_phase | half);
  assign last_expected = (beat == last_beat);
  assign take          = (receiving & source_valid & (header_phase | half)) | ((state == DISCARD) & source_valid);

  // Beat 0 decode
  logic [2:0]  field_type;
  logic        bad_type;
  logic        field_intra16;
  logic [23:0] field_cbp;
  logic        field_dc;

  assign field_type    = beat_data[2:0];
  assign bad_type      = (field_type > MB_SKIP);
  assign field_intra16 = (field_type == MB_INTRA16X16);
  assign field_cbp     = (field_type < MB_SKIP) ? beat_data[31:8] : 24'd0;
  assign field_dc      = field_intra16 & beat_data[32];

  // Beat 1 decode: modes 9 to 15 become DC
  logic [15:0][3:0] field_modes;
  logic [15:0]      mode_bad;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      mode_bad[b]    = (beat_data[4*b +: 4] > 4'd8);
      field_modes[b] = mode_bad[b] ? 4'd2 : beat_data[4*b +: 4];
    end
  end

  // Next state and faults
  always_comb begin
    state_next = state;
    fault      = 1'b0;
    if (picture_start) begin
      state_next = IDLE;
    end else if (step_start) begin
      state_next = syn_active ? RECEIVE : DONE;
    end else begin
      case (state)
        RECEIVE: begin
          if (beat_complete) begin
            if (beat == 7'd0 && bad_type) begin
              fault      = 1'b1;
              state_next = FILL;
            end else if (last_expected) begin
              fault      = ~beat_last;
              state_next = beat_last ? DONE : DISCARD;
            end else if (beat_last) begin
              fault      = 1'b1;
              state_next = FILL;
            end
            if (beat == 7'd1 && record.mb_type == MB_INTRA4X4 && mode_bad != 16'd0) begin
              fault = 1'b1;
            end
          end
        end
        FILL: begin
          if (beat_complete && last_expected) begin
            state_next = then_discard ? DISCARD : DONE;
          end
        end
        DISCARD: begin
          if (source_valid && beat_last) begin
            state_next = DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Ready for a beat only while every accepted beat still fits the MB and the skid buffer
  logic [7:0] accepted;
  logic [7:0] limit;
  logic       ready_next;

  assign accepted   = 8'(beat) + 8'(skid_count) + 8'(beat_in) + 8'(ready);
  assign limit      = (beat >= 7'd2) ? 8'(last_beat) : 8'(HEADER_BEATS - 1);
  assign ready_next = ((state_next == RECEIVE) | (state_next == DISCARD)) &
                      ~(take & beat_last) &
                      (2'(skid_count_next) + 2'(ready) <= 2'd1) &
                      ((state_next == DISCARD) | (accepted <= limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ready        <= 1'b0;
      beat         <= 7'd0;
      half         <= 1'b0;
      row          <= 2'd0;
      then_discard <= 1'b0;
      error        <= 1'b0;
      pending      <= 25'd0;
    end else begin
      state <= state_next;
      ready <= ready_next;
      if (step_start) begin
        beat  <= 7'd0;
        half  <= 1'b0;
        row   <= 2'd0;
        error <= 1'b0;
      end else begin
        if (fault) begin
          error <= 1'b1;
        end
        if (work && !header_phase) begin
          half <= ~half;
        end
        if (beat_complete) begin
          beat <= beat + 7'd1;
          if (beat == 7'd0) begin
            pending      <= bad_type ? 25'd0 : {field_dc, field_cbp};
            then_discard <= bad_type & ~beat_last;
          end
          if (!header_phase) begin
            row <= row + 2'd1;
            if (row == 2'd3) begin
              pending <= pending & ~(25'd1 << current_block);
            end
          end
        end
      end
    end
  end

  // Current coefficient block: the DC block first, then the lowest coded block
  always_comb begin
    current_block = 5'd24;
    if (!pending[24]) begin
      for (int b = 23; b >= 0; b--) begin
        if (pending[b]) begin
          current_block = 5'(b);
        end
      end
    end
  end

  // Last beat index from the decoded header
  logic [4:0] coded_count;

  always_comb begin
    coded_count = 5'(record.dc_coded);
    for (int b = 0; b < 24; b++) begin
      coded_count = coded_count + 5'(record.cbp[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= 7'(HEADER_BEATS - 1);
    end else begin
      last_beat <= 7'(HEADER_BEATS - 1) + {coded_count, 2'b00};
    end
  end

  // Coefficient writes, one 32-bit word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= work & ~header_phase & ~step_start & ~picture_start;
    end
  end

  always_ff @(posedge clk) begin
    coef_wr_addr <= {current_block, row, half};
    coef_wr_data <= half ? beat_data[63:32] : beat_data[31:0];
  end

  // Record, one clock gate for each header beat
  logic [5:0] header_load;
  logic [5:0] header_clk;

  for (genvar k = 0; k < HEADER_BEATS; k++) begin : g_header
    assign header_load[k] = beat_complete & (beat == 7'(k)) & ~step_start & ~picture_start;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load[k]),
      .test_enable (scan_en),
      .gated_clk   (header_clk[k])
    );
  end

  logic [2:0]             header_type;
  logic [4:0]             header_qp;
  logic [23:0]            header_cbp;
  logic                   header_dc;
  logic [1:0]             header_luma16;
  logic [1:0]             header_chroma;
  logic [15:0][3:0]       header_modes;
  logic [1:0][31:0]       header_forward_low;
  logic [1:0][31:0]       header_forward_high;
  logic [1:0][31:0]       header_backward_low;
  logic [1:0][31:0]       header_backward_high;

  always_ff @(posedge header_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      header_type    <= MB_INTRA4X4;
      header_qp      <= 5'd0;
      header_cbp     <= 24'd0;
      header_dc      <= 1'b0;
      header_luma16  <= PRED_VERTICAL;
      header_chroma  <= PRED_VERTICAL;
    end else begin
      header_type    <= bad_type ? MB_INTRA16X16 : field_type;
      header_qp      <= beat_data[7:3];
      header_cbp     <= field_cbp;
      header_dc      <= field_dc;
      header_luma16  <= bad_type ? PRED_DC : beat_data[34:33];
      header_chroma  <= bad_type ? PRED_DC : beat_data[36:35];
    end
  end

  always_ff @(posedge header_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      header_modes <= '0;
    end else begin
      header_modes <= field_modes;
    end
  end

  always_ff @(posedge header_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      header_forward_low <= '0;
    end else begin
      header_forward_low <= beat_data;
    end
  end

  always_ff @(posedge header_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      header_forward_high <= '0;
    end else begin
      header_forward_high <= beat_data;
    end
  end

  always_ff @(posedge header_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      header_backward_low <= '0;
    end else begin
      header_backward_low <= beat_data;
    end
  end

  always_ff @(posedge header_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      header_backward_high <= '0;
    end else begin
      header_backward_high <= beat_data;
    end
  end

  // The sequencer fills the MB position
  always_comb begin
    record                  = '0;
    record.mb_type          = header_type;
    record.qp               = header_qp;
    record.cbp              = header_cbp;
    record.dc_coded         = header_dc;
    record.luma16_mode      = header_luma16;
    record.chroma_mode      = header_chroma;
    record.intra4_modes     = header_modes;
    record.mv_forward[1:0]  = header_forward_low;
    record.mv_forward[3:2]  = header_forward_high;
    record.mv_backward[1:0] = header_backward_low;
    record.mv_backward[3:2] = header_backward_high;
  end

  assign syn_record = record;
  assign syn_done   = (state == DONE);
  assign syn_error  = error;

endmodule
