// One-line RV40 edge filter lane

module deblock_edge_filter
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Parameters of the two segments that can be in the lane, by tag
  input  logic [1:0][3:0][8:0] alpha_limit,
  input  logic [1:0][4:0]      beta,
  input  logic [1:0][6:0]      beta2,
  input  logic [1:0][3:0]      lim_p,
  input  logic [1:0][3:0]      lim_q,
  input  logic [1:0][3:0]      dither,
  input  logic [1:0]           chroma,
  input  logic [1:0]           strong_mode,

  // First pass of a segment's lines, for its decision
  input  logic                 sum_valid,
  input  logic                 sum_tag,
  input  logic [1:0]           sum_index,
  input  logic [7:0][7:0]      sum_line,

  // Second pass of the same lines, four cycles later, for the arithmetic
  input  logic                 line_valid,
  input  logic                 line_tag,
  input  logic [1:0]           line_index,
  input  logic [7:0][7:0]      line,

  // Filtered line, p2 to q2 at positions 1 to 6
  output logic                 result_valid,
  output logic                 result_tag,
  output logic [1:0]           result_index,
  output logic [7:0][7:0]      result
);

  // Dither tables of the strong filter
  function automatic logic [6:0] dither_left(input logic [3:0] index);
    case (index)
      4'd0, 4'd6, 4'd9, 4'd15:        return 7'd64;
      4'd1, 4'd5, 4'd8, 4'd10, 4'd14: return 7'd80;
      4'd2, 4'd13:                    return 7'd32;
      4'd3, 4'd12:                    return 7'd96;
      default:                        return 7'd48;
    endcase
  endfunction

  function automatic logic [6:0] dither_right(input logic [3:0] index);
    case (index)
      4'd0, 4'd7, 4'd8, 4'd9, 4'd15:  return 7'd64;
      4'd1, 4'd5, 4'd6, 4'd11, 4'd14: return 7'd48;
      4'd2, 4'd13:                    return 7'd96;
      4'd3, 4'd12:                    return 7'd32;
      default:                        return 7'd80;
    endcase
  endfunction

  function automatic logic signed [11:0] widen(input logic [7:0] value);
    return $signed({4'd0, value});
  endfunction

  function automatic logic [7:0] clip255(input logic signed [11:0] value);
    if (value < 0) begin
      return 8'd0;
    end
    if (value > 12'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [11:0] clip_symmetric(input logic signed [11:0] value,
                                                        input logic [3:0] limit);
    logic signed [11:0] high;
    high = $signed({8'd0, limit});
    if (value > high) begin
      return high;
    end
    if (value < -high) begin
      return -high;
    end
    return value;
  endfunction

  function automatic logic [7:0] clip_near(input logic [7:0] value, input logic [7:0] centre,
                                           input logic [3:0] limit);
    logic signed [11:0] low;
    logic signed [11:0] high;
    low = widen(centre) - widen({4'd0, limit});
    high = widen(centre) + widen({4'd0, limit});
    if (widen(value) < low) begin
      return low[7:0];
    end
    if (widen(value) > high) begin
      return high[7:0];
    end
    return value;
  endfunction

  function automatic logic [11:0] magnitude(input logic [7:0] a, input logic [7:0] b);
    logic signed [11:0] difference;
    difference = widen(a) - widen(b);
    return difference < 0 ? 12'(-difference) : 12'(difference);
  endfunction

  // Clock gates of the pipeline: each stage's registers are clocked only when a line enters it
  logic       sum_stage_valid;
  logic [1:0] sum_stage_index;
  logic [4:0] stage_valid;
  logic       sum_stage_clk;
  logic       total_clk;
  logic       decision_clk;
  logic       line_0_clk;
  logic [3:0] stage_clk;

  clock_gate u_sum_stage_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_stage_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sum_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (sum_stage_valid & (sum_stage_index == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  clock_gate u_line_0_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (line_0_clk)
  );

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Sums over the four lines of the first pass
  logic               sum_stage_tag;
  logic [7:0][7:0]    sum_stage_line;
  logic signed [11:0] total_p1p0;
  logic signed [11:0] total_q1q0;
  logic signed [11:0] total_p1p2;
  logic signed [11:0] total_q1q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid <= 1'b0;
    end else begin
      sum_stage_valid <= sum_valid;
    end
  end

  always_ff @(posedge sum_stage_clk) begin
    begin
      sum_stage_tag <= sum_tag;
      sum_stage_index <= sum_index;
      sum_stage_line <= sum_line;
    end
  end

  logic signed [11:0] next_p1p0;
  logic signed [11:0] next_q1q0;
  logic signed [11:0] next_p1p2;
  logic signed [11:0] next_q1q2;

  always_comb begin
    logic signed [11:0] carry_p1p0;
    logic signed [11:0] carry_q1q0;
    logic signed [11:0] carry_p1p2;
    logic signed [11:0] carry_q1q2;
    carry_p1p0 = sum_stage_index == 2'd0 ? 12'sd0 : total_p1p0;
    carry_q1q0 = sum_stage_index == 2'd0 ? 12'sd0 : total_q1q0;
    carry_p1p2 = sum_stage_index == 2'd0 ? 12'sd0 : total_p1p2;
    carry_q1q2 = sum_stage_index == 2'd0 ? 12'sd0 : total_q1q2;
    next_p1p0 = carry_p1p0 + widen(sum_stage_line[2]) - widen(sum_stage_line[3]);
    next_q1q0 = carry_q1q0 + widen(sum_stage_line[5]) - widen(sum_stage_line[4]);
    next_p1p2 = carry_p1p2 + widen(sum_stage_line[2]) - widen(sum_stage_line[1]);
    next_q1q2 = carry_q1q2 + widen(sum_stage_line[5]) - widen(sum_stage_line[6]);
  end

  always_ff @(posedge total_clk) begin
    begin
      total_p1p0 <= next_p1p0;
      total_q1q0 <= next_q1q0;
      total_p1p2 <= next_p1p2;
      total_q1q2 <= next_q1q2;
    end
  end

  // Segment decision after the fourth line, kept by tag
  logic [1:0]      filter_p;
  logic [1:0]      filter_q;
  logic [1:0]      use_strong;
  logic [1:0][3:0] lims;
  logic [1:0][3:0] clip_zero;
  logic [1:0][3:0] clip_p;
  logic [1:0][3:0] clip_q;

  always_ff @(posedge decision_clk) begin
    logic signed [11:0] bound;
    logic signed [11:0] bound2;
    logic               pass_p;
    logic               pass_q;
    logic               pass_p2;
    logic               pass_q2;
    logic [3:0]         limit_all;
    logic               tag;
    tag = sum_stage_tag;
    bound = $signed({5'd0, beta[tag], 2'd0});
    bound2 = $signed({5'd0, beta2[tag]});
    pass_p = (next_p1p0 < bound) && (next_p1p0 > -bound);
    pass_q = (next_q1q0 < bound) && (next_q1q0 > -bound);
    pass_p2 = (next_p1p2 < bound2) && (next_p1p2 > -bound2);
    pass_q2 = (next_q1q2 < bound2) && (next_q1q2 > -bound2);
    limit_all = 4'(pass_p) + 4'(pass_q) + 4'((5'(lim_p[tag]) + 5'(lim_q[tag])) >> 1) + 4'd1;
    begin
      filter_p[tag] <= pass_p;
      filter_q[tag] <= pass_q;
      use_strong[tag] <= strong_mode[tag] && pass_p && pass_q && pass_p2 && pass_q2;
      lims[tag] <= limit_all;
      clip_zero[tag] <= (pass_p && pass_q) ? limit_all : {1'b0, limit_all[3:1]};
      clip_p[tag] <= (pass_p && pass_q) ? lim_p[tag] : {1'b0, lim_p[tag][3:1]};
      clip_q[tag] <= (pass_p && pass_q) ? lim_q[tag] : {1'b0, lim_q[tag][3:1]};
    end
  end

  // Stage valid, tag and line index of the second pass
  logic [4:0]      stage_tag;
  logic [4:0][1:0] stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[3:0], line_tag};
    stage_index <= {stage_index[3:0], line_index};
  end

  // Stage 0: the line
  logic [7:0][7:0] line_0;

  always_ff @(posedge line_0_clk) begin
    begin
      line_0 <= line;
    end
  end

  // Stage 1: tests, weak step and the strong sums
  logic [5:0][7:0]    pixels_1;
  logic [3:0]         alpha_pass_1;
  logic               nonzero_1;
  logic               beta_pass_p_1;
  logic               beta_pass_q_1;
  logic signed [11:0] weak_step_1;
  logic signed [11:0] side_base_p_1;
  logic signed [11:0] side_base_q_1;
  logic [14:0]        sum0_p_1;
  logic [14:0]        sum0_q_1;
  logic [14:0]        base1_p_1;
  logic [14:0]        base1_q_1;
  logic [14:0]        base2_p_1;
  logic [14:0]        base2_q_1;

  always_ff @(posedge stage_clk[0]) begin
    logic               tag;
    logic [7:0]         p3;
    logic [7:0]         p2;
    logic [7:0]         p1;
    logic [7:0]         p0;
    logic [7:0]         q0;
    logic [7:0]         q1;
    logic [7:0]         q2;
    logic [7:0]         q3;
    logic [11:0]        step_magnitude;
    logic signed [11:0] step;
    logic [3:0]         dither_index;
    tag = stage_tag[0];
    {q3, q2, q1, q0, p0, p1, p2, p3} = line_0;
    dither_index = dither[tag] + {2'd0, stage_index[0]};
    step_magnitude = magnitude(q0, p0);
    begin
      pixels_1 <= line_0[6:1];
      for (int m = 0; m < 4; m++) begin
        alpha_pass_1[m] <= step_magnitude < {3'd0, alpha_limit[tag][m]};
      end
      nonzero_1 <= q0 != p0;
      beta_pass_p_1 <= magnitude(p1, p2) <= {7'd0, beta[tag]};
      beta_pass_q_1 <= magnitude(q1, q2) <= {7'd0, beta[tag]};
      step = 4 * (widen(q0) - widen(p0)) + 12'sd4;
      if (filter_p[tag] && filter_q[tag]) begin
        step = step + widen(p1) - widen(q1);
      end
      weak_step_1 <= step;
      side_base_p_1 <= 2 * widen(p1) - widen(p0) - widen(p2);
      side_base_q_1 <= 2 * widen(q1) - widen(q0) - widen(q2);
      sum0_p_1 <= 15'd25 * 15'(p2) + 15'd26 * (15'(p1) + 15'(p0) + 15'(q0)) + 15'd25 * 15'(q1)
                + 15'(dither_left(dither_index));
      sum0_q_1 <= 15'd25 * 15'(p1) + 15'd26 * (15'(p0) + 15'(q0) + 15'(q1)) + 15'd25 * 15'(q2)
                + 15'(dither_right(dither_index));
      base1_p_1 <= 15'd25 * 15'(p3) + 15'd26 * (15'(p2) + 15'(p1)) + 15'd25 * 15'(q0)
                 + 15'(dither_left(dither_index));
      base1_q_1 <= 15'd25 * 15'(p0) + 15'd26 * (15'(q1) + 15'(q2)) + 15'd25 * 15'(q3)
                 + 15'(dither_right(dither_index));
      base2_p_1 <= 15'd51 * 15'(p2) + 15'd26 * 15'(p3) + 15'd64;
      base2_q_1 <= 15'd51 * 15'(q2) + 15'd26 * 15'(q3) + 15'd64;
    end
  end

  // Stage 2: weak delta, strong p0 and q0
  logic [5:0][7:0]    pixels_2;
  logic [3:0]         alpha_pass_2;
  logic               nonzero_2;
  logic               beta_pass_p_2;
  logic               beta_pass_q_2;
  logic signed [11:0] delta_2;
  logic signed [11:0] side_base_p_2;
  logic signed [11:0] side_base_q_2;
  logic [7:0]         strong_p0_2;
  logic [7:0]         strong_q0_2;
  logic [14:0]        base1_p_2;
  logic [14:0]        base1_q_2;
  logic [14:0]        base2_p_2;
  logic [14:0]        base2_q_2;

  always_ff @(posedge stage_clk[1]) begin
    logic       tag;
    logic [7:0] sum_p;
    logic [7:0] sum_q;
    tag = stage_tag[1];
    sum_p = 8'(sum0_p_1 >> 7);
    sum_q = 8'(sum0_q_1 >> 7);
    begin
      pixels_2 <= pixels_1;
      alpha_pass_2 <= alpha_pass_1;
      nonzero_2 <= nonzero_1;
      beta_pass_p_2 <= beta_pass_p_1;
      beta_pass_q_2 <= beta_pass_q_1;
      delta_2 <= clip_symmetric(weak_step_1 >>> 3, clip_zero[tag]);
      side_base_p_2 <= side_base_p_1;
      side_base_q_2 <= side_base_q_1;
      strong_p0_2 <= alpha_pass_1[0] ? sum_p : clip_near(sum_p, pixels_1[2], lims[tag]);
      strong_q0_2 <= alpha_pass_1[0] ? sum_q : clip_near(sum_q, pixels_1[3], lims[tag]);
      base1_p_2 <= base1_p_1;
      base1_q_2 <= base1_q_1;
      base2_p_2 <= base2_p_1;
      base2_q_2 <= base2_q_1;
    end
  end

  // Stage 3: weak p0, q0 and side corrections, strong p1 and q1
  logic [5:0][7:0] pixels_3;
  logic [3:0]      alpha_pass_3;
  logic            nonzero_3;
  logic            beta_pass_p_3;
  logic            beta_pass_q_3;
  logic [7:0]      weak_p0_3;
  logic [7:0]      weak_q0_3;
  logic signed [11:0] side_p_3;
  logic signed [11:0] side_q_3;
  logic [7:0]      strong_p0_3;
  logic [7:0]      strong_q0_3;
  logic [7:0]      strong_p1_3;
  logic [7:0]      strong_q1_3;
  logic [14:0]     base2_p_3;
  logic [14:0]     base2_q_3;

  always_ff @(posedge stage_clk[2]) begin
    logic       tag;
    logic [7:0] sum_p;
    logic [7:0] sum_q;
    tag = stage_tag[2];
    sum_p = 8'((base1_p_2 + 15'd26 * 15'(strong_p0_2)) >> 7);
    sum_q = 8'((base1_q_2 + 15'd26 * 15'(strong_q0_2)) >> 7);
    begin
      pixels_3 <= pixels_2;
      alpha_pass_3 <= alpha_pass_2;
      nonzero_3 <= nonzero_2;
      beta_pass_p_3 <= beta_pass_p_2;
      beta_pass_q_3 <= beta_pass_q_2;
      weak_p0_3 <= clip255(widen(pixels_2[2]) + delta_2);
      weak_q0_3 <= clip255(widen(pixels_2[3]) - delta_2);
      side_p_3 <= clip_symmetric((side_base_p_2 - delta_2) >>> 1, clip_p[tag]);
      side_q_3 <= clip_symmetric((side_base_q_2 + delta_2) >>> 1, clip_q[tag]);
      strong_p0_3 <= strong_p0_2;
      strong_q0_3 <= strong_q0_2;
      strong_p1_3 <= alpha_pass_2[0] ? sum_p : clip_near(sum_p, pixels_2[1], lims[tag]);
      strong_q1_3 <= alpha_pass_2[0] ? sum_q : clip_near(sum_q, pixels_2[4], lims[tag]);
      base2_p_3 <= base2_p_2 + 15'd25 * 15'(strong_p0_2);
      base2_q_3 <= base2_q_2 + 15'd25 * 15'(strong_q0_2);
    end
  end

  // Stage 4: strong p2 and q2, final choice of every pixel
  always_ff @(posedge stage_clk[3]) begin
    logic            tag;
    logic            weak_line;
    logic            strong_line;
    logic [7:0][7:0] values;
    tag = stage_tag[3];
    values = {8'd0, pixels_3, 8'd0};
    weak_line = (filter_p[tag] || filter_q[tag]) && !use_strong[tag] && nonzero_3
             && ((filter_p[tag] && filter_q[tag]) ? alpha_pass_3[2] : alpha_pass_3[3]);
    strong_line = use_strong[tag] && nonzero_3 && alpha_pass_3[1];
    if (strong_line) begin
      values[2] = strong_p1_3;
      values[3] = strong_p0_3;
      values[4] = strong_q0_3;
      values[5] = strong_q1_3;
      if (!chroma[tag]) begin
        values[1] = 8'((base2_p_3 + 15'd26 * 15'(strong_p1_3)) >> 7);
        values[6] = 8'((base2_q_3 + 15'd26 * 15'(strong_q1_3)) >> 7);
      end
    end else if (weak_line) begin
      values[3] = weak_p0_3;
      values[4] = weak_q0_3;
      if (filter_p[tag] && beta_pass_p_3) begin
        values[2] = clip255(widen(pixels_3[1]) - side_p_3);
      end
      if (filter_q[tag] && beta_pass_q_3) begin
        values[5] = clip255(widen(pixels_3[4]) - side_q_3);
      end
    end
    begin
      result <= values;
    end
  end

  assign result_valid = stage_valid[4];
  assign result_tag = stage_tag[4];
  assign result_index = stage_index[4];

endmodule
