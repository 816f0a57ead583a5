// Whole-block prediction for 16x16 luma and 8x8 chroma

module intra_whole
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              intra_start,
  input  logic [2:0]        mb_type,
  input  logic [1:0]        luma16_mode,
  input  logic              avail_left,
  input  logic              avail_above,
  input  logic [15:0][7:0]  ctx_above_luma,
  input  logic [7:0]        ctx_above_left_luma,
  input  logic [15:0][7:0]  ctx_left_luma,
  input  logic [7:0][7:0]   ctx_above_cb,
  input  logic [7:0][7:0]   ctx_above_cr,
  input  logic [7:0]        ctx_above_left_cb,
  input  logic [7:0]        ctx_above_left_cr,
  input  logic [7:0][7:0]   ctx_left_cb,
  input  logic [7:0][7:0]   ctx_left_cr,

  // Next block of the loop, loaded into the loop registers by load
  input  logic [4:0]        block,
  input  logic              load,
  input  logic              idle,
  output logic              ready,
  output logic              whole,
  output logic [1:0]        mode,
  output logic [7:0]        dc,

  // Plane prediction of the loaded block
  output logic [15:0][7:0]  plane
);

  // Setup picks pixel pairs in steps 0 to 15 (above edge, then left edge) and adds them up one step later,
  // then scales (17), weighs the slopes (18) and sets the plane origin (19)
  localparam logic [4:0] STEP_SCALE  = 5'd17;
  localparam logic [4:0] STEP_WEIGHT = 5'd18;
  localparam logic [4:0] STEP_ORIGIN = 5'd19;
  localparam logic [4:0] STEP_READY  = 5'd20;

  // Component of the block and its parameter set
  logic [1:0] component;
  logic [1:0] component_q;
  logic [4:0] step_q;
  logic       chroma;

  assign component = block[4] ? (block[2] ? 2'd2 : 2'd1) : 2'd0;
  assign chroma    = component_q != 2'd0;
  assign whole     = mb_type != MB_INTRA4X4;
  assign ready     = (block < 5'd24) && (!whole || ((step_q == STEP_READY) && (component == component_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      component_q <= 2'd0;
      step_q      <= STEP_READY;
    end else if (intra_start) begin
      component_q <= 2'd0;
      step_q      <= whole ? 5'd0 : STEP_READY;
    end else if (step_q != STEP_READY) begin
      step_q <= step_q + 5'd1;
    end else if (whole && idle && block < 5'd24 && component != component_q) begin
      component_q <= component;
      step_q      <= 5'd0;
    end
  end

  // Edges of the component, chroma in the low eight entries
  logic [15:0][7:0] edge_above;
  logic [15:0][7:0] edge_left;
  logic [7:0]       edge_corner;

  always_comb begin
    edge_above  = ctx_above_luma;
    edge_left   = ctx_left_luma;
    edge_corner = ctx_above_left_luma;
    if (component_q == 2'd1) begin
      edge_above  = {64'd0, ctx_above_cb};
      edge_left   = {64'd0, ctx_left_cb};
      edge_corner = ctx_above_left_cb;
    end else if (component_q == 2'd2) begin
      edge_above  = {64'd0, ctx_above_cr};
      edge_left   = {64'd0, ctx_left_cr};
      edge_corner = ctx_above_left_cr;
    end
  end

  // Pixel pair at distance k from the edge centre, k = 8 down to 1
  logic [15:0][7:0] edge_pixels;
  logic [16:0][7:0] edge_extended;
  logic [3:0]       distance;
  logic [7:0]       far_pixel;
  logic [7:0]       near_pixel;
  logic [7:0]       centre_pixel;
  logic             corner_step;
  logic             first_step;

  assign edge_pixels   = step_q[3] ? edge_left : edge_above;
  assign edge_extended = {edge_pixels, edge_corner};
  assign distance      = 4'd8 - {1'b0, step_q[2:0]};
  assign first_step    = step_q[2:0] == 3'd0;

  always_comb begin
    far_pixel    = 8'd0;
    near_pixel   = 8'd0;
    corner_step  = 1'b0;
    centre_pixel = chroma ? edge_pixels[3] : edge_pixels[7];
    if (!chroma) begin
      far_pixel   = edge_extended[5'd8 + {1'b0, distance}];
      near_pixel  = edge_extended[5'd8 - {1'b0, distance}];
      corner_step = distance == 4'd8;
    end else if (distance <= 4'd4) begin
      far_pixel   = edge_extended[5'd4 + {1'b0, distance}];
      near_pixel  = edge_extended[5'd4 - {1'b0, distance}];
      corner_step = distance == 4'd4;
    end
  end

  // Register the pair, then accumulate the gradient (sum of k times the pair difference) and the edge sum
  logic signed [8:0]  difference_q;
  logic [8:0]         pair_q;
  logic [7:0]         centre_q;
  logic               first_q;
  logic signed [11:0] partial_q;
  logic signed [15:0] gradient_q;
  logic [11:0]        edge_sum_q;
  logic signed [11:0] partial_next;
  logic signed [15:0] gradient_above_q;
  logic [11:0]        sum_above_q;

  // Edge steps, running sums and the above-edge copies, each clocked only in its own steps
  logic edge_step_clk;
  logic sum_step_clk;
  logic above_step_clk;

  clock_gate u_edge_step_gate (
    .clk         (clk),
    .enable      (step_q < 5'd16),
    .test_enable (scan_en),
    .gated_clk   (edge_step_clk)
  );

  clock_gate u_sum_step_gate (
    .clk         (clk),
    .enable      (step_q >= 5'd1 && step_q <= 5'd16),
    .test_enable (scan_en),
    .gated_clk   (sum_step_clk)
  );

  clock_gate u_above_step_gate (
    .clk         (clk),
    .enable      (step_q == 5'd9),
    .test_enable (scan_en),
    .gated_clk   (above_step_clk)
  );

  always_ff @(posedge edge_step_clk) begin
    difference_q <= $signed({1'b0, far_pixel}) - $signed({1'b0, near_pixel});
    pair_q       <= {1'b0, far_pixel} + (corner_step ? 9'd0 : {1'b0, near_pixel});
    centre_q     <= centre_pixel;
    first_q      <= first_step;
  end

  assign partial_next = (first_q ? 12'sd0 : partial_q) + 12'(difference_q);

  always_ff @(posedge sum_step_clk) begin
    partial_q  <= partial_next;
    gradient_q <= (first_q ? 16'sd0 : gradient_q) + 16'(partial_next);
    edge_sum_q <= (first_q ? {4'd0, centre_q} : edge_sum_q) + {3'd0, pair_q};
  end

  always_ff @(posedge above_step_clk) begin
    gradient_above_q <= gradient_q;
    sum_above_q      <= edge_sum_q;
  end

  // Scale the luma gradients and form the DC value. Chroma has DC and no plane, so its gradients go unused.
  function automatic logic signed [12:0] scale(input logic signed [15:0] raw);
    return 13'((21'(raw) + (21'(raw) >>> 2)) >>> 4);
  endfunction

  logic [7:0] dc_next;

  always_comb begin
    dc_next = 8'd128;
    if (avail_above && avail_left) begin
      dc_next = chroma ? 8'(({1'b0, sum_above_q} + {1'b0, edge_sum_q} + 13'd8) >> 4) :
                         8'(({1'b0, sum_above_q} + {1'b0, edge_sum_q} + 13'd16) >> 5);
    end else if (avail_left) begin
      dc_next = chroma ? 8'(({1'b0, edge_sum_q} + 13'd4) >> 3) : 8'(({1'b0, edge_sum_q} + 13'd8) >> 4);
    end else if (avail_above) begin
      dc_next = chroma ? 8'(({1'b0, sum_above_q} + 13'd4) >> 3) : 8'(({1'b0, sum_above_q} + 13'd8) >> 4);
    end
  end

  logic signed [12:0] slope_h_q;
  logic signed [12:0] slope_v_q;
  logic [7:0]         dc_q;
  logic               scale_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (step_q == STEP_SCALE),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    slope_h_q <= scale(gradient_above_q);
    slope_v_q <= scale(gradient_q);
    dc_q      <= dc_next;
  end

  assign dc = dc_q;

  // Plane origin and block bases, advanced per loaded block
  logic signed [17:0] origin;
  logic signed [17:0] slope_sum;
  logic signed [17:0] slope_weight_q;
  logic [9:0]         corner_sum;
  logic signed [17:0] block_base_q;
  logic signed [17:0] row_base_q;
  logic signed [14:0] slope_h3_q;
  logic signed [14:0] slope_v3_q;
  logic               last_column;

  assign slope_sum  = 18'(slope_h_q) + 18'(slope_v_q);
  assign corner_sum = {2'd0, edge_left[15]} + {2'd0, edge_above[15]} + 10'd1;
  assign origin     = $signed({4'd0, corner_sum, 4'd0}) - slope_weight_q;

  assign last_column = block[1:0] == 2'd3;

  logic weight_clk;
  logic base_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (step_q == STEP_WEIGHT),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((step_q == STEP_ORIGIN) | load),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge weight_clk) begin
    slope_weight_q <= (slope_sum <<< 3) - slope_sum;
    slope_h3_q     <= (15'(slope_h_q) <<< 1) + 15'(slope_h_q);
    slope_v3_q     <= (15'(slope_v_q) <<< 1) + 15'(slope_v_q);
  end

  always_ff @(posedge base_clk) begin
    if (step_q == STEP_ORIGIN) begin
      block_base_q <= origin;
      row_base_q   <= origin;
    end else begin
      // The gate opens only at STEP_ORIGIN or on load, so this branch is a load
      if (last_column) begin
        row_base_q   <= row_base_q + (18'(slope_v_q) <<< 2);
        block_base_q <= row_base_q + (18'(slope_v_q) <<< 2);
      end else begin
        block_base_q <= block_base_q + (18'(slope_h_q) <<< 2);
      end
    end
  end

  // Mode after the availability rules, with chroma in the luma mode and plane taken as DC
  logic [1:0] raw_mode;

  always_comb begin
    raw_mode = luma16_mode;
    if (mb_type > MB_SKIP || (block[4] && luma16_mode == PRED_PLANE)) begin
      raw_mode = PRED_DC;
    end
    mode = raw_mode;
    if (!avail_above && !avail_left) begin
      mode = PRED_DC;
    end else if (!avail_above && (raw_mode == PRED_VERTICAL || raw_mode == PRED_PLANE)) begin
      mode = PRED_HORIZONTAL;
    end else if (!avail_left && (raw_mode == PRED_HORIZONTAL || raw_mode == PRED_PLANE)) begin
      mode = PRED_VERTICAL;
    end
  end

  // Plane pixels of the luma block being loaded, clipped and registered for the loop
  logic signed [17:0] row_offset [4];
  logic signed [17:0] column_offset [4];
  logic signed [17:0] row_start [4];
  logic [15:0][7:0]   plane_next;
  logic               plane_clk;

  assign row_offset[0]    = 18'sd0;
  assign row_offset[1]    = 18'(slope_v_q);
  assign row_offset[2]    = 18'(slope_v_q) <<< 1;
  assign row_offset[3]    = 18'(slope_v3_q);
  assign column_offset[0] = 18'sd0;
  assign column_offset[1] = 18'(slope_h_q);
  assign column_offset[2] = 18'(slope_h_q) <<< 1;
  assign column_offset[3] = 18'(slope_h3_q);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_start[r] = block_base_q + row_offset[r];
      for (int c = 0; c < 4; c++) begin
        logic signed [12:0] value;
        value = 13'((row_start[r] + column_offset[c]) >>> 5);
        if (value[12]) begin
          plane_next[4*r + c] = 8'd0;
        end else if (value[11:8] != 4'd0) begin
          plane_next[4*r + c] = 8'd255;
        end else begin
          plane_next[4*r + c] = value[7:0];
        end
      end
    end
  end

  clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    plane <= plane_next;
  end

endmodule
