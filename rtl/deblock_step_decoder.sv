// Segment choice and parameters of one filter step

module deblock_step_decoder
(
  // Step of the pass schedule
  input  logic [5:0]       step,

  // Pass geometry
  input  logic             deferred_active,
  input  logic             left_exists,
  input  logic             above_exists,
  input  logic             below_exists,
  input  logic             hold_own,
  input  logic             held_pending,
  input  logic             normal_pass,
  input  logic             small_picture,

  // Own MB
  input  logic             own_strong,
  input  logic [4:0]       own_qp,
  input  logic [23:0]      own_coded,

  // Left MB, from the previous pass
  input  logic             left_strong,
  input  logic [4:0]       left_qp,
  input  logic [23:0]      left_coded,

  // MB above and its left neighbor, as line-buffer record words
  input  logic [15:0]      above_record,
  input  logic [15:0]      above_left_record,

  // Segment
  output logic             enable,
  output logic [1:0]       plane,
  output logic             vertical,
  output logic             strong_mode,
  output logic signed [2:0] block_row,
  output logic signed [2:0] block_column,
  output logic [3:0]       lim_p,
  output logic [3:0]       lim_q,
  output logic [3:0]       dither,
  output logic [3:0][8:0]  alpha_limit,
  output logic [4:0]       beta,
  output logic [6:0]       beta2
);

  // Step kinds
  localparam logic [2:0] KIND_BOTTOM      = 3'd0;
  localparam logic [2:0] KIND_LEFT        = 3'd1;
  localparam logic [2:0] KIND_LEFT_NORMAL = 3'd2;
  localparam logic [2:0] KIND_LEFT_STRONG = 3'd3;
  localparam logic [2:0] KIND_TOP         = 3'd4;
  localparam logic [2:0] KIND_HELD        = 3'd5;

  // Owners of a step: the MB above (its last iteration), the left MB (its held-back top) or the own MB
  localparam logic [1:0] OWNER_ABOVE = 2'd0;
  localparam logic [1:0] OWNER_LEFT  = 2'd1;
  localparam logic [1:0] OWNER_OWN   = 2'd2;

  function automatic logic record_strong(input logic [2:0] mb_type);
    return !(mb_type inside {3'd2, 3'd3, 3'd4, 3'd5});
  endfunction

  // Schedule of a pass
  // Each iteration's bottom segments run between the left and top segments of the iteration before, which share
  // no pixel with them, and every other pair keeps RV40's order.
  logic [2:0] kind;
  logic [1:0] owner;
  logic [1:0] iteration;
  logic [1:0] column;
  logic [3:0] chroma_step;

  // The luma steps up to the last iteration's bottom segments come first. The last iteration's left segments
  // alternate with the chroma steps, and the Cb and Cr steps alternate with each other, so that segments of
  // different planes, which share no pixel, fill the waits of each chain.
  logic [5:0] luma_step;
  logic       luma;
  logic [4:0] chroma_index;

  always_comb begin
    logic [5:0] tail;
    tail = step - 6'd34;
    luma = 1'b1;
    luma_step = step;
    chroma_index = 5'd0;
    if (step >= 6'd34) begin
      if (tail < 6'd8 && !tail[0]) begin
        luma_step = 6'd34 + {3'd0, tail[2:1]};
      end else begin
        luma = 1'b0;
        chroma_index = tail < 6'd8 ? {3'd0, tail[2:1]} : 5'(tail - 6'd4);
      end
    end
  end

  always_comb begin
    kind = KIND_BOTTOM;
    owner = OWNER_OWN;
    iteration = 2'd0;
    column = 2'd0;
    plane = 2'd0;
    chroma_step = 4'd0;
    if (luma) begin
      case (luma_step)
        6'd0, 6'd1, 6'd2, 6'd3: begin
          owner = OWNER_ABOVE; iteration = 2'd3; column = luma_step[1:0];
        end
        6'd4, 6'd6, 6'd8, 6'd10: begin
          kind = KIND_LEFT; owner = OWNER_ABOVE; iteration = 2'd3; column = 2'((luma_step - 6'd4) >> 1);
        end
        6'd5, 6'd7, 6'd9, 6'd11: begin
          column = 2'((luma_step - 6'd5) >> 1);
        end
        6'd12: begin
          kind = KIND_HELD; owner = OWNER_LEFT; column = 2'd3;
        end
        6'd13: begin kind = KIND_LEFT_NORMAL; column = 2'd0; end
        6'd14: begin iteration = 2'd1; column = 2'd0; end
        6'd15: begin kind = KIND_TOP; column = 2'd0; end
        6'd16: begin iteration = 2'd1; column = 2'd1; end
        6'd17: begin kind = KIND_LEFT_STRONG; column = 2'd0; end
        6'd18: begin iteration = 2'd1; column = 2'd2; end
        6'd19: begin kind = KIND_LEFT_NORMAL; column = 2'd1; end
        6'd20: begin iteration = 2'd1; column = 2'd3; end
        6'd21: begin kind = KIND_TOP; column = 2'd1; end
        6'd22: begin kind = KIND_LEFT_NORMAL; column = 2'd2; end
        6'd23: begin kind = KIND_TOP; column = 2'd2; end
        6'd24: begin kind = KIND_LEFT_NORMAL; column = 2'd3; end
        6'd25: begin kind = KIND_TOP; column = 2'd3; end
        6'd26, 6'd28, 6'd30, 6'd32: begin
          kind = KIND_LEFT; iteration = 2'd1; column = 2'((luma_step - 6'd26) >> 1);
        end
        6'd27, 6'd29, 6'd31, 6'd33: begin
          iteration = 2'd2; column = 2'((luma_step - 6'd27) >> 1);
        end
        default: begin
          kind = KIND_LEFT; iteration = 2'd2; column = 2'(luma_step - 6'd34);
        end
      endcase
    end else begin
      plane = chroma_index[0] ? 2'd2 : 2'd1;
      chroma_step = chroma_index[4:1];
      case (chroma_step)
        4'd0, 4'd1: begin
          owner = OWNER_ABOVE; iteration = 2'd1; column = {1'b0, chroma_step[0]};
        end
        4'd2: begin kind = KIND_LEFT; owner = OWNER_ABOVE; iteration = 2'd1; column = 2'd0; end
        4'd3: begin column = 2'd0; end
        4'd4: begin kind = KIND_LEFT; owner = OWNER_ABOVE; iteration = 2'd1; column = 2'd1; end
        4'd5: begin column = 2'd1; end
        4'd6: begin kind = KIND_HELD; owner = OWNER_LEFT; column = 2'd1; end
        4'd7: begin kind = KIND_LEFT_NORMAL; column = 2'd0; end
        4'd8: begin kind = KIND_TOP; column = 2'd0; end
        4'd9: begin kind = KIND_LEFT_STRONG; column = 2'd0; end
        4'd10: begin kind = KIND_LEFT_NORMAL; column = 2'd1; end
        default: begin kind = KIND_TOP; column = 2'd1; end
      endcase
    end
  end

  // Coded bits of the current MB and its neighbors for this block position
  logic       is_chroma;
  logic       plane_cr;
  logic [1:0] last;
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
    is_chroma = plane != 2'd0;
    plane_cr = plane == 2'd2;
    last = is_chroma ? 2'd1 : 2'd3;
    base = is_chroma ? (plane_cr ? 5'd20 : 5'd16) : 5'd0;
    here = base + (is_chroma ? {3'd0, iteration[0], 1'b0} : {1'b0, iteration, 2'b00}) + {3'd0, column};
    cur_strong = own_strong;
    cur_left_strong = left_strong;
    cur_above_strong = record_strong(above_record[2:0]);
    cur_below_strong = 1'b0;
    cur_qp = own_qp;
    coded_here = own_coded[here];
    coded_next = own_coded[here + (is_chroma ? 5'd2 : 5'd4)];
    coded_before = own_coded[here - 5'd1];
    coded_left = left_coded[here + {3'd0, last}];
    coded_above = record_coded(above_record, is_chroma, plane_cr, column);
    coded_below = 1'b0;
    if (owner == OWNER_ABOVE) begin
      cur_strong = record_strong(above_record[2:0]);
      cur_left_strong = record_strong(above_left_record[2:0]);
      cur_below_strong = own_strong;
      cur_qp = above_record[7:3];
      coded_here = record_coded(above_record, is_chroma, plane_cr, column);
      coded_before = record_coded(above_record, is_chroma, plane_cr, column - 2'd1);
      coded_left = record_coded(above_left_record, is_chroma, plane_cr, last);
      coded_below = own_coded[base + {3'd0, column}];
      coded_next = coded_below;
    end
    if (owner == OWNER_LEFT) begin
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

  // Segment of the step and its place in the pass
  logic mb_strong_left;
  logic mb_strong_top;
  logic left_here;
  logic row_above;

  always_comb begin
    mb_strong_left = cur_strong || cur_left_strong;
    mb_strong_top = cur_strong || cur_above_strong;
    left_here = owner == OWNER_ABOVE ? left_exists : left_exists && normal_pass;
    row_above = owner == OWNER_ABOVE;

    enable = 1'b0;
    vertical = 1'b0;
    strong_mode = 1'b0;
    lim_p = 4'd0;
    lim_q = 4'd0;
    dither = 4'd0;
    block_column = 3'(signed'({1'b0, column}));
    block_row = row_above ? -3'sd1 : 3'(signed'({1'b0, iteration}));

    case (kind)
      KIND_BOTTOM: begin
        block_row = row_above ? 3'sd0 : 3'(signed'({1'b0, iteration})) + 3'sd1;
        if (owner == OWNER_ABOVE) begin
          enable = deferred_active && below_exists && !(cur_strong || cur_below_strong) && (coded_here || coded_below);
        end else begin
          enable = normal_pass && (coded_here || coded_next);
        end
        lim_p = coded_here ? clip_cur : 4'd0;
        lim_q = coded_next ? clip_cur : 4'd0;
      end
      KIND_HELD: begin
        block_row = 3'sd0;
        block_column = -3'sd1;
        enable = held_pending && mb_strong_top && (coded_above || coded_here);
        strong_mode = 1'b1;
        lim_p = coded_above ? clip_above : 4'd0;
        lim_q = coded_here ? clip_cur : 4'd0;
        dither = is_chroma ? 4'd8 : 4'd12;
      end
      KIND_TOP: begin
        block_row = 3'sd0;
        strong_mode = 1'b1;
        enable = normal_pass && above_exists && mb_strong_top && (coded_above || coded_here)
              && !(hold_own && column == last);
        lim_p = coded_above ? clip_above : 4'd0;
        lim_q = coded_here ? clip_cur : 4'd0;
        dither = is_chroma ? {column[0], 3'd0} : {column, 2'd0};
      end
      default: begin
        vertical = 1'b1;
        if (column != 2'd0) begin
          enable = (owner == OWNER_ABOVE ? deferred_active : normal_pass) && kind != KIND_LEFT_STRONG
                && (coded_before || coded_here);
          lim_p = coded_before ? clip_cur : 4'd0;
        end else begin
          strong_mode = mb_strong_left;
          enable = left_here && (owner == OWNER_ABOVE ? deferred_active : 1'b1) && (coded_left || coded_here)
                && (kind == KIND_LEFT || (kind == KIND_LEFT_STRONG) == mb_strong_left);
          lim_p = coded_left ? clip_left : 4'd0;
          dither = is_chroma ? {iteration[0], 3'd0} : {iteration, 2'd0};
        end
        lim_q = coded_here ? clip_cur : 4'd0;
      end
    endcase
  end

endmodule
