// Macroblock sequencer

module mb_sequencer
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Picture configuration from the APB domain (four-phase handshake)
  input  logic              apb_rst_n,
  input  logic              cfg_req,
  input  logic [6:0]        cfg_width_mbs,
  input  logic [5:0]        cfg_height_mbs,
  output logic              cfg_ack,

  // Picture status to the APB domain (four-phase handshake), held while status_req is high
  output logic              status_req,
  input  logic              status_ack,
  output logic              status_picture_done,
  output logic              status_size_error,
  output logic              status_syntax_error,
  output logic              status_reference_error,
  output logic [12:0]       status_mb_count,
  output logic [12:0]       status_error_mb,

  // Picture control
  output logic              picture_start,
  output logic              picture_active,
  output logic [6:0]        pic_width_mbs,
  output logic [5:0]        pic_height_mbs,

  // Steps, each descriptor held from step_start to the next step_start
  output logic              step_start,
  output logic              syn_active,
  output logic              syn_bank,
  input  logic              syn_done,
  input  mb_record_t        syn_record,
  input  logic              syn_error,
  output logic              rec_active,
  output mb_record_t        rec_record,
  output logic              rec_coef_bank,
  output logic              rec_mb_buffer,
  input  logic              rec_done,
  input  logic              ref_error,
  output logic              dbk_active,
  output logic [1:0]        dbk_kind,
  output logic [6:0]        dbk_x,
  output logic [5:0]        dbk_y,
  output logic              dbk_mb_buffer,
  output mb_record_t        dbk_record,
  input  logic              dbk_done,
  input  logic              out_empty
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    CHECK,
    LAUNCH,
    RUN,
    DRAIN,
    REPORT,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  confirm_count;
  logic        discard;

  // Synchronizers from the APB domain
  logic        cfg_req_synced;
  logic        status_ack_synced;
  logic        apb_in_reset;

  synchronizer u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_synced)
  );

  synchronizer u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  // The inverted reset is synchronized so that the flag reads 0 after a core reset
  /* verilator lint_off SYNCASYNCNET */
  synchronizer u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~apb_rst_n),
    .q     (apb_in_reset)
  );
  /* verilator lint_on SYNCASYNCNET */

  // Pipeline occupancy and positions
  logic        syn_held;
  logic        rec_held;
  logic [6:0]  syn_x;
  logic [5:0]  syn_y;
  logic [6:0]  rec_x;
  logic [5:0]  rec_y;
  logic [6:0]  next_x;
  logic [5:0]  next_y;
  logic [12:0] syn_mb_number;
  logic [12:0] next_mb_number;
  logic        step_syntax_error;

  // Picture results
  logic        syntax_error_seen;
  logic        reference_error_seen;
  logic [12:0] mb_count;
  logic [12:0] error_mb;

  // Step boundary decode
  logic        all_done;
  logic        boundary;
  logic        size_valid;
  logic        last_column;
  logic        flush_next;
  logic        picture_end;
  logic        more_mbs;
  logic        load_records;

  assign all_done    = syn_done & rec_done & dbk_done;
  assign boundary    = (state == RUN) & ~step_start & all_done;
  assign size_valid  = (pic_width_mbs != 7'd0) & (pic_width_mbs <= 7'd80) &
                       (pic_height_mbs != 6'd0) & (pic_height_mbs <= 6'd45);
  assign last_column = (dbk_x == pic_width_mbs - 7'd1);
  assign more_mbs    = (next_y != pic_height_mbs);
  assign picture_end = dbk_active & (dbk_kind == PASS_CORNER_FLUSH);

  always_comb begin
    flush_next = 1'b0;
    if (dbk_active) begin
      case (dbk_kind)
        PASS_NORMAL:       flush_next = last_column;
        PASS_RIGHT_FLUSH:  flush_next = (dbk_y == pic_height_mbs - 6'd1);
        PASS_BOTTOM_FLUSH: flush_next = 1'b1;
        default:           flush_next = 1'b0;
      endcase
    end
  end

  // Records move only at a boundary into an advance step, never into a flush step
  assign load_records = boundary & ~flush_next & ~picture_end;

  assign rec_coef_bank = ~syn_bank;
  assign dbk_mb_buffer = ~rec_mb_buffer;

  // Picture control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      confirm_count  <= 2'd0;
      discard        <= 1'b0;
      cfg_ack        <= 1'b0;
      status_req     <= 1'b0;
      picture_start  <= 1'b0;
      picture_active <= 1'b0;
      pic_width_mbs  <= 7'd0;
      pic_height_mbs <= 6'd0;
    end else begin
      picture_start <= 1'b0;

      // Drop the acknowledge after the request falls or the APB side resets
      if (cfg_ack && (!cfg_req_synced || apb_in_reset)) begin
        cfg_ack <= 1'b0;
      end

      if (apb_in_reset) begin
        discard <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (cfg_req_synced && !cfg_ack && !apb_in_reset) begin
            pic_width_mbs  <= cfg_width_mbs;
            pic_height_mbs <= cfg_height_mbs;
            confirm_count  <= 2'd0;
            discard        <= 1'b0;
            state          <= CONFIRM;
          end
        end

        // Keep the captured size only if the APB reset stays inactive for three more cycles, which covers the synchronizer delay
        CONFIRM: begin
          if (apb_in_reset) begin
            state <= IDLE;
          end else if (confirm_count == 2'd2) begin
            cfg_ack <= 1'b1;
            state   <= CHECK;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end

        CHECK: begin
          if (size_valid) begin
            picture_start  <= 1'b1;
            picture_active <= 1'b1;
            state          <= LAUNCH;
          end else if (discard) begin
            state <= IDLE;
          end else begin
            status_req <= 1'b1;
            state      <= REPORT;
          end
        end

        LAUNCH: begin
          state <= RUN;
        end

        RUN: begin
          if (boundary && picture_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (out_empty) begin
            picture_active <= 1'b0;
            if (discard || apb_in_reset) begin
              state <= IDLE;
            end else begin
              status_req <= 1'b1;
              state      <= REPORT;
            end
          end
        end

        REPORT: begin
          if (apb_in_reset || status_ack_synced) begin
            status_req <= 1'b0;
            state      <= apb_in_reset ? IDLE : RELEASE;
          end
        end

        RELEASE: begin
          if (apb_in_reset || !status_ack_synced) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_start     <= 1'b0;
      syn_active     <= 1'b0;
      syn_bank       <= 1'b0;
      rec_active     <= 1'b0;
      rec_mb_buffer  <= 1'b0;
      dbk_active     <= 1'b0;
      dbk_kind       <= PASS_NORMAL;
      dbk_x          <= 7'd0;
      dbk_y          <= 6'd0;
      syn_held       <= 1'b0;
      rec_held       <= 1'b0;
      syn_x          <= 7'd0;
      syn_y          <= 6'd0;
      rec_x          <= 7'd0;
      rec_y          <= 6'd0;
      next_x         <= 7'd0;
      next_y         <= 6'd0;
      syn_mb_number  <= 13'd0;
      next_mb_number <= 13'd0;
    end else begin
      step_start <= 1'b0;

      // Clear the pipeline before the first step
      if (state == CHECK) begin
        syn_held       <= 1'b0;
        rec_held       <= 1'b0;
        dbk_active     <= 1'b0;
        next_x         <= 7'd0;
        next_y         <= 6'd0;
        next_mb_number <= 13'd0;
      end

      if (state == LAUNCH || (boundary && !picture_end)) begin
        step_start <= 1'b1;
        if (state != LAUNCH && flush_next) begin
          syn_active <= 1'b0;
          rec_active <= 1'b0;
          dbk_active <= 1'b1;
          case (dbk_kind)
            PASS_NORMAL: begin
              dbk_kind <= PASS_RIGHT_FLUSH;
              dbk_x    <= pic_width_mbs;
            end
            PASS_RIGHT_FLUSH: begin
              dbk_kind <= PASS_BOTTOM_FLUSH;
              dbk_x    <= 7'd0;
              dbk_y    <= pic_height_mbs;
            end
            default: begin
              dbk_kind <= last_column ? PASS_CORNER_FLUSH : PASS_BOTTOM_FLUSH;
              dbk_x    <= dbk_x + 7'd1;
            end
          endcase
        end else begin
          // Advance every stage by one MB
          dbk_active    <= rec_held;
          dbk_kind      <= PASS_NORMAL;
          dbk_x         <= rec_x;
          dbk_y         <= rec_y;
          rec_active    <= syn_held;
          rec_x         <= syn_x;
          rec_y         <= syn_y;
          rec_held      <= syn_held;
          rec_mb_buffer <= ~rec_mb_buffer;
          syn_active    <= more_mbs;
          syn_held      <= more_mbs;
          syn_bank      <= ~syn_bank;
          syn_x         <= next_x;
          syn_y         <= next_y;
          syn_mb_number <= next_mb_number;
          if (more_mbs) begin
            next_mb_number <= next_mb_number + 13'd1;
            if (next_x == pic_width_mbs - 7'd1) begin
              next_x <= 7'd0;
              next_y <= next_y + 6'd1;
            end else begin
              next_x <= next_x + 7'd1;
            end
          end
        end
      end
    end
  end

  // Records, behind one clock gate
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (load_records),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  mb_record_t placed_record;

  always_comb begin
    placed_record      = syn_record;
    placed_record.mb_x = syn_x;
    placed_record.mb_y = syn_y;
  end

  always_ff @(posedge record_clk) begin
    dbk_record <= rec_record;
    rec_record <= placed_record;
  end

  // Picture results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_syntax_error    <= 1'b0;
      syntax_error_seen    <= 1'b0;
      reference_error_seen <= 1'b0;
      mb_count             <= 13'd0;
      error_mb             <= 13'd0;
    end else begin
      if (picture_start) begin
        syntax_error_seen    <= 1'b0;
        reference_error_seen <= 1'b0;
        mb_count             <= 13'd0;
        error_mb             <= 13'd0;
      end

      if (step_start) begin
        step_syntax_error <= 1'b0;
      end else if (syn_active && syn_error) begin
        step_syntax_error <= 1'b1;
      end

      if (picture_active && ref_error) begin
        reference_error_seen <= 1'b1;
      end

      if (boundary) begin
        if (rec_active) begin
          mb_count <= mb_count + 13'd1;
        end
        if (syn_active && (step_syntax_error || syn_error) && !syntax_error_seen) begin
          syntax_error_seen <= 1'b1;
          error_mb          <= syn_mb_number;
        end
      end
    end
  end

  // Status fields, held while status_req is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_picture_done    <= 1'b0;
      status_size_error      <= 1'b0;
      status_syntax_error    <= 1'b0;
      status_reference_error <= 1'b0;
      status_mb_count        <= 13'd0;
      status_error_mb        <= 13'd0;
    end else if (state == CHECK && !size_valid) begin
      status_picture_done    <= 1'b0;
      status_size_error      <= 1'b1;
      status_syntax_error    <= 1'b0;
      status_reference_error <= 1'b0;
      status_mb_count        <= 13'd0;
      status_error_mb        <= 13'd0;
    end else if (state == DRAIN && out_empty) begin
      status_picture_done    <= 1'b1;
      status_size_error      <= 1'b0;
      status_syntax_error    <= syntax_error_seen;
      status_reference_error <= reference_error_seen;
      status_mb_count        <= mb_count;
      status_error_mb        <= error_mb;
    end
  end

  // Record ownership and bank alternation
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $changed(rec_record) |-> step_start)
    else $error("rec_record changed inside a step");

  assert property (@(posedge clk) disable iff (!rst_n) $changed(dbk_record) |-> step_start)
    else $error("dbk_record changed inside a step");

  assert property (@(posedge clk) disable iff (!rst_n)
    step_start && dbk_active && dbk_kind != PASS_NORMAL |-> $stable(rec_record) && $stable(dbk_record))
    else $error("record overwritten at the start of a flush pass");

  assert property (@(posedge clk) disable iff (!rst_n)
    step_start && dbk_active && dbk_kind == PASS_NORMAL |->
      dbk_record == $past(rec_record) && dbk_mb_buffer == $past(rec_mb_buffer))
    else $error("deblocking record or buffer does not follow its MB");

  assert property (@(posedge clk) disable iff (!rst_n)
    step_start && rec_active |-> rec_coef_bank == $past(syn_bank))
    else $error("coefficient bank does not follow its MB");

  assert property (@(posedge clk) disable iff (!rst_n)
    syn_active && rec_active |-> rec_coef_bank != syn_bank)
    else $error("syntax and reconstruction share a coefficient bank");

  assert property (@(posedge clk) disable iff (!rst_n)
    rec_active && dbk_active |-> dbk_mb_buffer != rec_mb_buffer)
    else $error("reconstruction and deblocking share an MB buffer");
  /* verilator lint_on SYNCASYNCNET */

endmodule
