// Segment choice and parameters of one filter step

module deblock_step_decoder
(
  // Step position
  input  logic [2:0]      phase,
  input  logic [1:0]      column,
  input  logic [1:0]      step,

  // Pass geometry
  input  logic            left_exists,
  input  logic            above_exists,
  input  logic            below_exists,
  input  logic            hold_own,
  input  logic            held_pending,
  input  logic            small_picture,

  // Own MB
  input  logic            own_strong,
  input  logic [4:0]      own_qp,
  input  logic [23:0]     own_coded,

  // Left MB, from the previous pass
  input  logic            left_strong,
  input  logic [4:0]      left_qp,
  input  logic [23:0]     left_coded,

  // MB above and its left neighbor, as line-buffer record words
  input  logic [15:0]     above_record,
  input  logic [15:0]     above_left_record,

  // Segment
  output logic            enable,
  output logic [3:0]      p_source,
  output logic [2:0]      q_source,
  output logic            vertical,
  output logic            strong_mode,
  output logic            chroma,
  output logic [3:0]      lim_p,
  output logic [3:0]      lim_q,
  output logic [3:0]      dither,
  output logic [3:0][8:0] alpha_limit,
  output logic [4:0]      beta,
  output logic [6:0]      beta2
);

  // Phases of a pass
  localparam logic [2:0] PHASE_LUMA_DEFERRED   = 3'd0;
  localparam logic [2:0] PHASE_LUMA_HELD       = 3'd1;
  localparam logic [2:0] PHASE_LUMA_OWN0       = 3'd2;
  localparam logic [2:0] PHASE_LUMA_OWN1       = 3'd3;
  localparam logic [2:0] PHASE_LUMA_OWN2       = 3'd4;
  localparam logic [2:0] PHASE_CHROMA_DEFERRED = 3'd5;
  localparam logic [2:0] PHASE_CHROMA_HELD     = 3'd6;

  // Steps of a block column
  localparam logic [1:0] STEP_BOTTOM      = 2'd0;
  localparam logic [1:0] STEP_LEFT_NORMAL = 2'd1;
  localparam logic [1:0] STEP_TOP         = 2'd2;

  // Blocks on the p side
  localparam logic [3:0] P_ROW_C0   = 4'd0;
  localparam logic [3:0] P_ROW_C3   = 4'd1;
  localparam logic [3:0] P_ROW_A0   = 4'd2;
  localparam logic [3:0] P_LUMA0    = 4'd3;
  localparam logic [3:0] P_LUMA1    = 4'd4;
  localparam logic [3:0] P_CB0      = 4'd5;
  localparam logic [3:0] P_CB1      = 4'd6;
  localparam logic [3:0] P_CR0      = 4'd7;
  localparam logic [3:0] P_CR1      = 4'd8;

  // Blocks on the q side
  localparam logic [2:0] Q_ROW_C0   = 3'd0;
  localparam logic [2:0] Q_ROW_B0   = 3'd1;
  localparam logic [2:0] Q_LUMA1    = 3'd2;
  localparam logic [2:0] Q_CB1      = 3'd3;
  localparam logic [2:0] Q_CR1      = 3'd4;

  function automatic logic record_strong(input logic [2:0] mb_type);
    return !(mb_type inside {3'd2, 3'd3, 3'd4, 3'd5});
  endfunction

  // Plane, block position and the MBs around the current one
  logic       is_chroma;
  logic       deferred;
  logic       held;
  logic [1:0] block_row;
  logic [1:0] block_column;
  logic       plane_cr;
  logic [1:0] last;

  always_comb begin
    is_chroma = phase >= PHASE_CHROMA_DEFERRED;
    deferred = phase == PHASE_LUMA_DEFERRED || phase == PHASE_CHROMA_DEFERRED;
    held = phase == PHASE_LUMA_HELD || phase == PHASE_CHROMA_HELD;
    last = is_chroma ? 2'd1 : 2'd3;
    plane_cr = is_chroma && (held ? column[0] : column[1]);
    block_column = held ? last : (is_chroma ? {1'b0, column[0]} : column);
    case (phase)
      PHASE_LUMA_DEFERRED:   block_row = 2'd3;
      PHASE_CHROMA_DEFERRED: block_row = 2'd1;
      PHASE_LUMA_OWN1:       block_row = 2'd1;
      PHASE_LUMA_OWN2:       block_row = 2'd2;
      default:               block_row = 2'd0;
    endcase
  end

  // Coded bits of the current MB and its neighbors for this block position
  logic [4:0] base;
  logic       cur_strong;
  logic       cur_left_strong;
  logic       cur_above_strong;
  logic       cur_below_strong;
  logic [4:0] cur_qp;
  logic       coded_here;
  logic       coded_next;
  logic       coded_before;
  logic       coded_left;
  logic       coded_above;
  logic       coded_below;

  function automatic logic record_coded(input logic [15:0] record, input logic chroma_plane,
                                        input logic cr_plane, input logic [1:0] index);
    if (!chroma_plane) begin
      return record[{2'b10, index}];
    end
    return record[{2'b11, cr_plane, index[0]}];
  endfunction

  always_comb begin
    logic [4:0] here;
    base = is_chroma ? (plane_cr ? 5'd20 : 5'd16) : 5'd0;
    here = base + (is_chroma ? {3'd0, block_row[0], 1'b0} : {1'b0, block_row, 2'b00}) + {3'd0, block_column};
    cur_strong = own_strong;
    cur_left_strong = left_strong;
    cur_above_strong = record_strong(above_record[2:0]);
    cur_below_strong = 1'b0;
    cur_qp = own_qp;
    coded_here = own_coded[here];
    coded_next = own_coded[here + (is_chroma ? 5'd2 : 5'd4)];
    coded_before = own_coded[here - 5'd1];
    coded_left = left_coded[here + {3'd0, last}];
    coded_above = record_coded(above_record, is_chroma, plane_cr, block_column);
    coded_below = 1'b0;
    if (deferred) begin
      cur_strong = record_strong(above_record[2:0]);
      cur_left_strong = record_strong(above_left_record[2:0]);
      cur_below_strong = own_strong;
      cur_qp = above_record[7:3];
      coded_here = record_coded(above_record, is_chroma, plane_cr, block_column);
      coded_before = record_coded(above_record, is_chroma, plane_cr, block_column - 2'd1);
      coded_left = record_coded(above_left_record, is_chroma, plane_cr, last);
      coded_below = own_coded[base + {3'd0, block_column}];
      coded_next = coded_below;
    end
    if (held) begin
      cur_strong = left_strong;
      cur_above_strong = record_strong(above_left_record[2:0]);
      cur_qp = left_qp;
      coded_here = left_coded[base + {3'd0, last}];
      coded_above = record_coded(above_left_record, is_chroma, plane_cr, last);
    end
  end

  // Clip values at the current MB's quantizer
  logic [3:0] clip_inter;
  logic [3:0] clip_intra;
  logic [3:0] clip_cur;
  logic [3:0] clip_left;
  logic [3:0] clip_above;

  deblock_qp_table u_qp_table (
    .qp          (cur_qp),
    .alpha_limit (alpha_limit),
    .beta        (beta),
    .clip_inter  (clip_inter),
    .clip_intra  (clip_intra)
  );

  assign clip_cur = cur_strong ? clip_intra : clip_inter;
  assign clip_left = cur_left_strong ? clip_intra : clip_inter;
  assign clip_above = cur_above_strong ? clip_intra : clip_inter;

  always_comb begin
    logic [6:0] beta_times_three;
    beta_times_three = {beta, 1'b0} + {2'd0, beta};
    beta2 = (small_picture && !is_chroma) ? beta_times_three + {2'd0, beta} : beta_times_three;
  end

  // Segment of the step
  logic       mb_strong_left;
  logic       mb_strong_top;
  logic [3:0] left_context;
  logic [3:0] left_context_above;
  logic [2:0] left_context_below;

  always_comb begin
    mb_strong_left = cur_strong || cur_left_strong;
    mb_strong_top = cur_strong || cur_above_strong;
    chroma = is_chroma;

    // Left columns of the left MB for this block row
    if (!is_chroma) begin
      left_context = (phase == PHASE_LUMA_OWN0) ? P_LUMA1 : P_LUMA0;
      left_context_above = P_LUMA0;
      left_context_below = Q_LUMA1;
    end else if (!plane_cr) begin
      left_context = deferred ? P_CB0 : P_CB1;
      left_context_above = P_CB0;
      left_context_below = Q_CB1;
    end else begin
      left_context = deferred ? P_CR0 : P_CR1;
      left_context_above = P_CR0;
      left_context_below = Q_CR1;
    end

    enable = 1'b0;
    p_source = P_ROW_C0;
    q_source = Q_ROW_C0;
    vertical = 1'b0;
    strong_mode = 1'b0;
    lim_p = 4'd0;
    lim_q = 4'd0;
    dither = 4'd0;

    if (held) begin
      enable = held_pending && mb_strong_top && (coded_above || coded_here);
      p_source = left_context_above;
      q_source = left_context_below;
      strong_mode = 1'b1;
      lim_p = coded_above ? clip_above : 4'd0;
      lim_q = coded_here ? clip_cur : 4'd0;
      dither = is_chroma ? 4'd8 : 4'd12;
    end else begin
      case (step)
        STEP_BOTTOM: begin
          p_source = P_ROW_C0;
          q_source = Q_ROW_B0;
          if (deferred) begin
            enable = below_exists && !(cur_strong || cur_below_strong) && (coded_here || coded_below);
          end else begin
            enable = coded_here || coded_next;
          end
          lim_p = coded_here ? clip_cur : 4'd0;
          lim_q = coded_next ? clip_cur : 4'd0;
        end
        STEP_LEFT_NORMAL: begin
          vertical = 1'b1;
          if (block_column != 2'd0) begin
            p_source = P_ROW_C3;
            enable = coded_before || coded_here;
            lim_p = coded_before ? clip_cur : 4'd0;
          end else begin
            p_source = left_context;
            enable = left_exists && !mb_strong_left && (coded_left || coded_here);
            lim_p = coded_left ? clip_left : 4'd0;
          end
          lim_q = coded_here ? clip_cur : 4'd0;
        end
        STEP_TOP: begin
          p_source = P_ROW_A0;
          strong_mode = 1'b1;
          enable = !deferred && block_row == 2'd0 && above_exists && mb_strong_top
                && (coded_above || coded_here) && !(hold_own && block_column == last);
          lim_p = coded_above ? clip_above : 4'd0;
          lim_q = coded_here ? clip_cur : 4'd0;
          dither = is_chroma ? {block_column[0], 3'd0} : {block_column, 2'd0};
        end
        default: begin
          vertical = 1'b1;
          p_source = left_context;
          strong_mode = 1'b1;
          enable = block_column == 2'd0 && left_exists && mb_strong_left && (coded_left || coded_here);
          lim_p = coded_left ? clip_left : 4'd0;
          lim_q = coded_here ? clip_cur : 4'd0;
          dither = is_chroma ? {block_row[0], 3'd0} : {block_row, 2'd0};
        end
      endcase
    end
  end

endmodule
