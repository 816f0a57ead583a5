// Four-line RV40 edge filter

module deblock_edge_filter
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Segment, lines of p3 to q3 at positions 0 to 7
  input  logic                 start,
  input  logic [3:0][7:0][7:0] window,
  input  logic [3:0][8:0]      alpha_limit,
  input  logic [4:0]           beta,
  input  logic [6:0]           beta2,
  input  logic [3:0]           lim_p,
  input  logic [3:0]           lim_q,
  input  logic [3:0]           dither,
  input  logic                 chroma,
  input  logic                 strong_mode,

  // Filtered lines, valid while done is high
  output logic                 done,
  output logic [3:0][7:0][7:0] result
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

  // Capture the segment, then take each filtered half back
  // Lines 0 and 1 are overwritten in stage 5 and lines 2 and 3 in stage 6,
  // each after the last read of its unfiltered pixels.
  logic [3:0][7:0][7:0] lines;
  logic [3:0][8:0]      limit_alpha;
  logic [4:0]           limit_beta;
  logic [6:0]           limit_beta2;
  logic [3:0]           limit_p;
  logic [3:0]           limit_q;
  logic [3:0]           dither_base;
  logic                 is_chroma;
  logic                 is_strong_mode;
  logic [7:0]           stage_valid;
  logic [1:0][7:0][7:0] half_result;

  deblock_gated_register #(.WIDTH(128)) u_lines_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start || stage_valid[5]),
    .d       (stage_valid[5] ? half_result : window[1:0]),
    .q       (lines[1:0])
  );

  deblock_gated_register #(.WIDTH(128)) u_lines_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start || stage_valid[6]),
    .d       (stage_valid[6] ? half_result : window[3:2]),
    .q       (lines[3:2])
  );

  deblock_gated_register #(.WIDTH(62)) u_parameters (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       ({alpha_limit, beta, beta2, lim_p, lim_q, dither, chroma, strong_mode}),
    .q       ({limit_alpha, limit_beta, limit_beta2, limit_p, limit_q, dither_base, is_chroma, is_strong_mode})
  );

  // Track the segment through its eight cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], start};
    end
  end

  assign done = stage_valid[7];

  // Cycle 1: sums over the lines
  logic signed [11:0]      sum_p1p0;
  logic signed [11:0]      sum_q1q0;
  logic signed [11:0]      sum_p1p2;
  logic signed [11:0]      sum_q1q2;
  logic [3:0][3:0]         alpha_pass;
  logic [3:0]              step_nonzero;
  logic [3:0]              beta_pass_p;
  logic [3:0]              beta_pass_q;

  always_ff @(posedge clk) begin
    logic signed [11:0] total_p1p0;
    logic signed [11:0] total_q1q0;
    logic signed [11:0] total_p1p2;
    logic signed [11:0] total_q1q2;
    total_p1p0 = '0;
    total_q1q0 = '0;
    total_p1p2 = '0;
    total_q1q2 = '0;
    for (int k = 0; k < 4; k++) begin
      total_p1p0 = total_p1p0 + widen(lines[k][2]) - widen(lines[k][3]);
      total_q1q0 = total_q1q0 + widen(lines[k][5]) - widen(lines[k][4]);
      total_p1p2 = total_p1p2 + widen(lines[k][2]) - widen(lines[k][1]);
      total_q1q2 = total_q1q2 + widen(lines[k][5]) - widen(lines[k][6]);
    end
    sum_p1p0 <= total_p1p0;
    sum_q1q0 <= total_q1q0;
    sum_p1p2 <= total_p1p2;
    sum_q1q2 <= total_q1q2;
  end

  // Cycle 2: segment decision
  logic       filter_p;
  logic       filter_q;
  logic       use_strong;
  logic [3:0] lims;
  logic [3:0] clip_zero;
  logic [3:0] clip_p;
  logic [3:0] clip_q;

  always_ff @(posedge clk) begin
    logic signed [11:0] bound;
    logic signed [11:0] bound2;
    logic               pass_p;
    logic               pass_q;
    logic               pass_p2;
    logic               pass_q2;
    logic [3:0]         limit_all;
    bound = $signed({5'd0, limit_beta, 2'd0});
    bound2 = $signed({5'd0, limit_beta2});
    pass_p = (sum_p1p0 < bound) && (sum_p1p0 > -bound);
    pass_q = (sum_q1q0 < bound) && (sum_q1q0 > -bound);
    pass_p2 = (sum_p1p2 < bound2) && (sum_p1p2 > -bound2);
    pass_q2 = (sum_q1q2 < bound2) && (sum_q1q2 > -bound2);
    limit_all = 4'(pass_p) + 4'(pass_q) + 4'((5'(limit_p) + 5'(limit_q)) >> 1) + 4'd1;
    filter_p <= pass_p;
    filter_q <= pass_q;
    use_strong <= is_strong_mode && pass_p && pass_q && pass_p2 && pass_q2;
    lims <= limit_all;
    clip_zero <= (pass_p && pass_q) ? limit_all : {1'b0, limit_all[3:1]};
    clip_p <= (pass_p && pass_q) ? limit_p : {1'b0, limit_p[3:1]};
    clip_q <= (pass_p && pass_q) ? limit_q : {1'b0, limit_q[3:1]};
  end

  // Lines 0 and 1 go through the two lanes from cycle 2 and lines 2 and 3
  // one cycle behind. Only one segment is in flight, so stages 2, 4 and 6
  // share one pick of the half, and stage 5 takes the other.
  logic [1:0][7:0][7:0] half_lines [2:6];
  logic [1:0][3:0]      half_alpha_pass;
  logic [1:0]           half_step_nonzero;
  logic [1:0]           half_beta_pass_p;
  logic [1:0]           half_beta_pass_q;

  always_comb begin
    half_lines[2] = (stage_valid[2] || stage_valid[4] || stage_valid[6]) ? lines[3:2] : lines[1:0];
    half_lines[3] = half_lines[2];
    half_lines[4] = half_lines[2];
    half_lines[5] = (stage_valid[3] || stage_valid[5]) ? lines[3:2] : lines[1:0];
    half_lines[6] = half_lines[2];
    half_alpha_pass = stage_valid[6] ? alpha_pass[3:2] : alpha_pass[1:0];
    half_step_nonzero = stage_valid[6] ? step_nonzero[3:2] : step_nonzero[1:0];
    half_beta_pass_p = stage_valid[6] ? beta_pass_p[3:2] : beta_pass_p[1:0];
    half_beta_pass_q = stage_valid[6] ? beta_pass_q[3:2] : beta_pass_q[1:0];
  end

  // Cycles 2 and 3: alpha and beta tests of a half
  // A half's tests land just before its strong limit in cycles 3 and 4 needs them.
  always_ff @(posedge clk) begin
    logic signed [11:0] difference;
    logic [8:0]         magnitude;
    logic [1:0]         line;
    for (int lane = 0; lane < 2; lane++) begin
      line = {stage_valid[2], 1'(lane)};
      if (stage_valid[1] || stage_valid[2]) begin
        difference = widen(half_lines[2][lane][4]) - widen(half_lines[2][lane][3]);
        magnitude = difference < 0 ? 9'(-difference) : 9'(difference);
        for (int m = 0; m < 4; m++) begin
          alpha_pass[line][m] <= magnitude < limit_alpha[m];
        end
        step_nonzero[line] <= half_lines[2][lane][4] != half_lines[2][lane][3];

        difference = widen(half_lines[2][lane][2]) - widen(half_lines[2][lane][1]);
        magnitude = difference < 0 ? 9'(-difference) : 9'(difference);
        beta_pass_p[line] <= magnitude <= {4'd0, limit_beta};
        difference = widen(half_lines[2][lane][5]) - widen(half_lines[2][lane][6]);
        magnitude = difference < 0 ? 9'(-difference) : 9'(difference);
        beta_pass_q[line] <= magnitude <= {4'd0, limit_beta};
      end
    end
  end

  // Strong filter sums, one unit a side and lane for p0, p1 and p2 in turn
  // Each is (25*a + 26*(b + c + d) + 25*e + bias) >> 7. All terms but 26 times
  // the limited value of the cycle before are summed one cycle early, so that
  // the operand selects sit ahead of the base registers.
  // The true total stays below 2**15, so 15 bits of it are exact.
  function automatic logic [14:0] weighted_base(input logic [4:0][7:0] operands, input logic [6:0] bias);
    logic [10:0] total;
    logic [14:0] weighted;
    total = 11'(operands[4]) + 11'(operands[3]) + 11'(operands[2]) + 11'(operands[1]) + 11'(operands[0]);
    weighted = {total, 4'd0} + {1'b0, total, 3'd0} + {3'd0, total, 1'b0}
             - 15'(operands[4]) - 15'(operands[0]) + 15'(bias);
    return weighted;
  endfunction

  logic [1:0][14:0]     base_p;
  logic [1:0][14:0]     base_q;
  logic [1:0][1:0][7:0] strong_p0;
  logic [1:0][1:0][7:0] strong_q0;
  logic [1:0][1:0][7:0] strong_p1;
  logic [1:0][1:0][7:0] strong_q1;

  always_ff @(posedge clk) begin
    logic            next_half;
    logic [3:0]      line;
    logic [7:0][7:0] pixels;
    logic [4:0][7:0] operands_p;
    logic [4:0][7:0] operands_q;
    logic [6:0]      bias_p;
    logic [6:0]      bias_q;
    next_half = stage_valid[1] || stage_valid[3] || stage_valid[5];
    for (int lane = 0; lane < 2; lane++) begin
      line = {2'd0, next_half, 1'(lane)};
      pixels = lines[line];
      bias_p = dither_left(dither_base + line);
      bias_q = dither_right(dither_base + line);
      if (stage_valid[0] || stage_valid[1]) begin
        operands_p = {pixels[1], pixels[2], pixels[3], pixels[4], pixels[5]};
        operands_q = {pixels[2], pixels[3], pixels[4], pixels[5], pixels[6]};
      end else if (stage_valid[2] || stage_valid[3]) begin
        operands_p = {pixels[0], pixels[1], pixels[2], 8'd0, pixels[4]};
        operands_q = {pixels[3], pixels[5], pixels[6], 8'd0, pixels[7]};
      end else begin
        operands_p = {strong_p0[next_half][lane], pixels[0], pixels[1], 8'd0, pixels[1]};
        operands_q = {strong_q0[next_half][lane], pixels[7], pixels[6], 8'd0, pixels[6]};
        bias_p = 7'd64;
        bias_q = 7'd64;
      end
      base_p[lane] <= weighted_base(operands_p, bias_p);
      base_q[lane] <= weighted_base(operands_q, bias_q);
    end
  end

  // Pick the half and the limited value of the next sum
  logic sum_half;
  logic sum_takes_zero;
  logic sum_takes_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_half <= 1'b0;
      sum_takes_zero <= 1'b0;
      sum_takes_one <= 1'b0;
    end else begin
      sum_half <= stage_valid[1] || stage_valid[3] || stage_valid[5];
      sum_takes_zero <= stage_valid[2] || stage_valid[3];
      sum_takes_one <= stage_valid[4] || stage_valid[5];
    end
  end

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

  // Strong values by half: p0 and q0 limited in cycles 3 and 4, p1 and q1 in 5 and 6
  logic [1:0][7:0]      sum_p;
  logic [1:0][7:0]      sum_q;
  logic [1:0][7:0]      sum_p_held;
  logic [1:0][7:0]      sum_q_held;
  logic [1:0][7:0]      limited_p;
  logic [1:0][7:0]      limited_q;
  logic                 limit_half;
  logic [1:0][7:0][7:0] limit_lines;

  always_comb begin
    logic [7:0] extra_p;
    logic [7:0] extra_q;
    limit_half = stage_valid[3] || stage_valid[5];
    limit_lines = limit_half ? lines[3:2] : lines[1:0];
    for (int lane = 0; lane < 2; lane++) begin
      extra_p = 8'd0;
      extra_q = 8'd0;
      if (sum_takes_zero) begin
        extra_p = strong_p0[sum_half][lane];
        extra_q = strong_q0[sum_half][lane];
      end else if (sum_takes_one) begin
        extra_p = strong_p1[sum_half][lane];
        extra_q = strong_q1[sum_half][lane];
      end
      sum_p[lane] = 8'((base_p[lane] + 15'(extra_p) * 15'd26) >> 7);
      sum_q[lane] = 8'((base_q[lane] + 15'(extra_q) * 15'd26) >> 7);
      if (!alpha_pass[{limit_half, 1'(lane)}][0]) begin
        limited_p[lane] = clip_near(sum_p_held[lane],
                                    (stage_valid[2] || stage_valid[3]) ? limit_lines[lane][3] : limit_lines[lane][2], lims);
        limited_q[lane] = clip_near(sum_q_held[lane],
                                    (stage_valid[2] || stage_valid[3]) ? limit_lines[lane][4] : limit_lines[lane][5], lims);
      end else begin
        limited_p[lane] = sum_p_held[lane];
        limited_q[lane] = sum_q_held[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_p_held <= sum_p;
    sum_q_held <= sum_q;
  end

  for (genvar half = 0; half < 2; half++) begin : g_strong
    deblock_gated_register #(.WIDTH(32)) u_zero (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[2 + half]),
      .d       ({limited_p, limited_q}),
      .q       ({strong_p0[half], strong_q0[half]})
    );

    deblock_gated_register #(.WIDTH(32)) u_one (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[4 + half]),
      .d       ({limited_p, limited_q}),
      .q       ({strong_p1[half], strong_q1[half]})
    );
  end

  // Cycles 3 and 4: weak delta
  logic signed [11:0] delta [2];

  always_ff @(posedge clk) begin
    logic signed [11:0] step;
    for (int lane = 0; lane < 2; lane++) begin
      step = 4 * (widen(half_lines[5][lane][4]) - widen(half_lines[5][lane][3])) + 12'sd4;
      if (filter_p && filter_q) begin
        step = step + widen(half_lines[5][lane][2]) - widen(half_lines[5][lane][5]);
      end
      delta[lane] <= clip_symmetric(step >>> 3, clip_zero);
    end
  end

  // Cycles 4 and 5: weak side steps
  logic signed [11:0] side_step_p [2];
  logic signed [11:0] side_step_q [2];
  logic signed [11:0] delta_late [2];

  always_ff @(posedge clk) begin
    logic signed [11:0] step;
    for (int lane = 0; lane < 2; lane++) begin
      step = 2 * widen(half_lines[4][lane][2]) - widen(half_lines[4][lane][3]) - widen(half_lines[4][lane][1]) - delta[lane];
      side_step_p[lane] <= step >>> 1;
      step = 2 * widen(half_lines[4][lane][5]) - widen(half_lines[4][lane][4]) - widen(half_lines[4][lane][6]) + delta[lane];
      side_step_q[lane] <= step >>> 1;
      delta_late[lane] <= delta[lane];
    end
  end

  // Cycles 5 and 6: weak p0 and q0 and the side corrections
  logic [1:0][7:0]    weak_p0;
  logic [1:0][7:0]    weak_q0;
  logic signed [11:0] side_p [2];
  logic signed [11:0] side_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      weak_p0[lane] <= clip255(widen(half_lines[5][lane][3]) + delta_late[lane]);
      weak_q0[lane] <= clip255(widen(half_lines[5][lane][4]) - delta_late[lane]);
      side_p[lane] <= clip_symmetric(side_step_p[lane], clip_p);
      side_q[lane] <= clip_symmetric(side_step_q[lane], clip_q);
    end
  end

  // Cycles 6 and 7: final values of a half
  always_comb begin
    logic weak_line;
    logic strong_line;
    half_result = half_lines[6];
    for (int lane = 0; lane < 2; lane++) begin
      weak_line = (filter_p || filter_q) && !use_strong && half_step_nonzero[lane]
                && ((filter_p && filter_q) ? half_alpha_pass[lane][2] : half_alpha_pass[lane][3]);
      strong_line = use_strong && half_step_nonzero[lane] && half_alpha_pass[lane][1];
      if (strong_line) begin
        half_result[lane][2] = strong_p1[sum_half][lane];
        half_result[lane][3] = strong_p0[sum_half][lane];
        half_result[lane][4] = strong_q0[sum_half][lane];
        half_result[lane][5] = strong_q1[sum_half][lane];
        if (!is_chroma) begin
          half_result[lane][1] = sum_p[lane];
          half_result[lane][6] = sum_q[lane];
        end
      end else if (weak_line) begin
        half_result[lane][3] = weak_p0[lane];
        half_result[lane][4] = weak_q0[lane];
        if (filter_p && half_beta_pass_p[lane]) begin
          half_result[lane][2] = clip255(widen(half_lines[6][lane][2]) - side_p[lane]);
        end
        if (filter_q && half_beta_pass_q[lane]) begin
          half_result[lane][5] = clip255(widen(half_lines[6][lane][5]) - side_q[lane]);
        end
      end
    end
  end

  assign result = lines;

endmodule
