// Luma 4x4 directional prediction

module intra_luma4x4
(
  input  logic [8:0]       mode,
  input  logic [7:0][7:0]  top,
  input  logic [7:0][7:0]  left,
  input  logic [7:0]       corner,
  input  logic [10:0]      dc_base,
  input  logic [1:0]       dc_left_weight,
  output logic [15:0][7:0] pred
);

  localparam int VERTICAL        = 0;
  localparam int HORIZONTAL      = 1;
  localparam int DC              = 2;
  localparam int DOWN_LEFT       = 3;
  localparam int DOWN_RIGHT      = 4;
  localparam int VERTICAL_RIGHT  = 5;
  localparam int HORIZONTAL_DOWN = 6;
  localparam int VERTICAL_LEFT   = 7;
  localparam int HORIZONTAL_UP   = 8;

  function automatic logic [10:0] wide(input logic [7:0] pixel);
    return {3'b000, pixel};
  endfunction

  function automatic logic [7:0] tap2(input logic [7:0] a, input logic [7:0] b);
    return 8'((wide(a) + wide(b) + 11'd1) >> 1);
  endfunction

  function automatic logic [7:0] tap3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return 8'((wide(a) + (wide(b) << 1) + wide(c) + 11'd2) >> 2);
  endfunction

  // Shorthand for the edges
  logic [7:0] t0, t1, t2, t3, t4, t5, t6, t7;
  logic [7:0] l0, l1, l2, l3, l4, l5, l6, l7;
  logic [7:0] lt;

  assign {t7, t6, t5, t4, t3, t2, t1, t0} = top;
  assign {l7, l6, l5, l4, l3, l2, l1, l0} = left;
  assign lt = corner;

  // Filtered values along the above edge and the left edge
  logic [7:0] top_pair [6];
  logic [7:0] top_tap [5];
  logic [7:0] left_pair [4];
  logic [7:0] left_tap [2];
  logic [7:0] corner_tap;
  logic [7:0] corner_top_tap;
  logic [7:0] corner_left_tap;

  assign top_pair[0]     = tap2(lt, t0);
  assign top_pair[1]     = tap2(t0, t1);
  assign top_pair[2]     = tap2(t1, t2);
  assign top_pair[3]     = tap2(t2, t3);
  assign top_pair[4]     = tap2(t3, t4);
  assign top_pair[5]     = tap2(t4, t5);
  assign top_tap[0]      = tap3(t0, t1, t2);
  assign top_tap[1]      = tap3(t1, t2, t3);
  assign top_tap[2]      = tap3(t2, t3, t4);
  assign top_tap[3]      = tap3(t3, t4, t5);
  assign top_tap[4]      = tap3(t4, t5, t6);
  assign left_pair[0]    = tap2(lt, l0);
  assign left_pair[1]    = tap2(l0, l1);
  assign left_pair[2]    = tap2(l1, l2);
  assign left_pair[3]    = tap2(l2, l3);
  assign left_tap[0]     = tap3(l0, l1, l2);
  assign left_tap[1]     = tap3(l1, l2, l3);
  assign corner_tap      = tap3(l0, lt, t0);
  assign corner_top_tap  = tap3(lt, t0, t1);
  assign corner_left_tap = tap3(lt, l0, l1);

  // DC, with the above part and the left weight chosen per block
  logic [10:0] left_term [4];
  logic [7:0]  dc_value;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      left_term[k] = 11'd0;
      if (dc_left_weight[0]) begin
        left_term[k] = wide(left[k]);
      end
      if (dc_left_weight[1]) begin
        left_term[k] = wide(left[k]) << 1;
      end
    end
  end

  assign dc_value = 8'((dc_base + left_term[0] + left_term[1] + left_term[2] + left_term[3]) >> 3);

  // Down-left blends the above and left diagonals
  logic [7:0] down_left [7];

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      down_left[d] = 8'((wide(top[d]) + (wide(top[d + 1]) << 1) + wide(top[d + 2]) +
                         wide(left[d]) + (wide(left[d + 1]) << 1) + wide(left[d + 2]) + 11'd4) >> 3);
    end
    down_left[6] = 8'((wide(t6) + wide(t7) + wide(l6) + wide(l7) + 11'd2) >> 2);
  end

  // Vertical-left corner pixels
  logic [7:0] vertical_left0;
  logic [7:0] vertical_left1;

  assign vertical_left0 = 8'(((wide(t0) << 1) + (wide(t1) << 1) + wide(l1) + (wide(l2) << 1) + wide(l3) + 11'd4) >> 3);
  assign vertical_left1 = 8'((wide(t0) + (wide(t1) << 1) + wide(t2) + wide(l2) + (wide(l3) << 1) + wide(l4) + 11'd4) >> 3);

  // Horizontal-up values
  logic [7:0] up_value [10];

  assign up_value[0] = 8'((wide(t1) + (wide(t2) << 1) + wide(t3) + (wide(l0) << 1) + (wide(l1) << 1) + 11'd4) >> 3);
  assign up_value[1] = 8'((wide(t2) + (wide(t3) << 1) + wide(t4) + wide(l0) + (wide(l1) << 1) + wide(l2) + 11'd4) >> 3);
  assign up_value[2] = 8'((wide(t3) + (wide(t4) << 1) + wide(t5) + (wide(l1) << 1) + (wide(l2) << 1) + 11'd4) >> 3);
  assign up_value[3] = 8'((wide(t4) + (wide(t5) << 1) + wide(t6) + wide(l1) + (wide(l2) << 1) + wide(l3) + 11'd4) >> 3);
  assign up_value[4] = 8'((wide(t5) + (wide(t6) << 1) + wide(t7) + (wide(l2) << 1) + (wide(l3) << 1) + 11'd4) >> 3);
  assign up_value[5] = 8'((wide(t6) + (wide(t7) << 1) + wide(t7) + wide(l2) + (wide(l3) << 1) + wide(l3) + 11'd4) >> 3);
  assign up_value[6] = tap3(l3, l4, l5);
  assign up_value[7] = 8'((wide(t6) + wide(t7) + wide(l3) + wide(l4) + 11'd2) >> 2);
  assign up_value[8] = tap2(l4, l5);
  assign up_value[9] = tap3(l4, l5, l6);

  // Candidate blocks, pixel (r, c) at 4r+c
  logic [15:0][7:0] candidate [9];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        candidate[VERTICAL][4*r + c]   = top[c];
        candidate[HORIZONTAL][4*r + c] = left[r];
        candidate[DC][4*r + c]         = dc_value;
        candidate[DOWN_LEFT][4*r + c]  = down_left[r + c];
      end
    end

    candidate[DOWN_RIGHT][0]  = corner_tap;
    candidate[DOWN_RIGHT][1]  = corner_top_tap;
    candidate[DOWN_RIGHT][2]  = top_tap[0];
    candidate[DOWN_RIGHT][3]  = top_tap[1];
    candidate[DOWN_RIGHT][4]  = corner_left_tap;
    candidate[DOWN_RIGHT][5]  = corner_tap;
    candidate[DOWN_RIGHT][6]  = corner_top_tap;
    candidate[DOWN_RIGHT][7]  = top_tap[0];
    candidate[DOWN_RIGHT][8]  = left_tap[0];
    candidate[DOWN_RIGHT][9]  = corner_left_tap;
    candidate[DOWN_RIGHT][10] = corner_tap;
    candidate[DOWN_RIGHT][11] = corner_top_tap;
    candidate[DOWN_RIGHT][12] = left_tap[1];
    candidate[DOWN_RIGHT][13] = left_tap[0];
    candidate[DOWN_RIGHT][14] = corner_left_tap;
    candidate[DOWN_RIGHT][15] = corner_tap;

    candidate[VERTICAL_RIGHT][0]  = top_pair[0];
    candidate[VERTICAL_RIGHT][1]  = top_pair[1];
    candidate[VERTICAL_RIGHT][2]  = top_pair[2];
    candidate[VERTICAL_RIGHT][3]  = top_pair[3];
    candidate[VERTICAL_RIGHT][4]  = corner_tap;
    candidate[VERTICAL_RIGHT][5]  = corner_top_tap;
    candidate[VERTICAL_RIGHT][6]  = top_tap[0];
    candidate[VERTICAL_RIGHT][7]  = top_tap[1];
    candidate[VERTICAL_RIGHT][8]  = corner_left_tap;
    candidate[VERTICAL_RIGHT][9]  = top_pair[0];
    candidate[VERTICAL_RIGHT][10] = top_pair[1];
    candidate[VERTICAL_RIGHT][11] = top_pair[2];
    candidate[VERTICAL_RIGHT][12] = left_tap[0];
    candidate[VERTICAL_RIGHT][13] = corner_tap;
    candidate[VERTICAL_RIGHT][14] = corner_top_tap;
    candidate[VERTICAL_RIGHT][15] = top_tap[0];

    candidate[HORIZONTAL_DOWN][0]  = left_pair[0];
    candidate[HORIZONTAL_DOWN][1]  = corner_tap;
    candidate[HORIZONTAL_DOWN][2]  = corner_top_tap;
    candidate[HORIZONTAL_DOWN][3]  = top_tap[0];
    candidate[HORIZONTAL_DOWN][4]  = left_pair[1];
    candidate[HORIZONTAL_DOWN][5]  = corner_left_tap;
    candidate[HORIZONTAL_DOWN][6]  = left_pair[0];
    candidate[HORIZONTAL_DOWN][7]  = corner_tap;
    candidate[HORIZONTAL_DOWN][8]  = left_pair[2];
    candidate[HORIZONTAL_DOWN][9]  = left_tap[0];
    candidate[HORIZONTAL_DOWN][10] = left_pair[1];
    candidate[HORIZONTAL_DOWN][11] = corner_left_tap;
    candidate[HORIZONTAL_DOWN][12] = left_pair[3];
    candidate[HORIZONTAL_DOWN][13] = left_tap[1];
    candidate[HORIZONTAL_DOWN][14] = left_pair[2];
    candidate[HORIZONTAL_DOWN][15] = left_tap[0];

    candidate[VERTICAL_LEFT][0]  = vertical_left0;
    candidate[VERTICAL_LEFT][1]  = top_pair[2];
    candidate[VERTICAL_LEFT][2]  = top_pair[3];
    candidate[VERTICAL_LEFT][3]  = top_pair[4];
    candidate[VERTICAL_LEFT][4]  = vertical_left1;
    candidate[VERTICAL_LEFT][5]  = top_tap[1];
    candidate[VERTICAL_LEFT][6]  = top_tap[2];
    candidate[VERTICAL_LEFT][7]  = top_tap[3];
    candidate[VERTICAL_LEFT][8]  = top_pair[2];
    candidate[VERTICAL_LEFT][9]  = top_pair[3];
    candidate[VERTICAL_LEFT][10] = top_pair[4];
    candidate[VERTICAL_LEFT][11] = top_pair[5];
    candidate[VERTICAL_LEFT][12] = top_tap[1];
    candidate[VERTICAL_LEFT][13] = top_tap[2];
    candidate[VERTICAL_LEFT][14] = top_tap[3];
    candidate[VERTICAL_LEFT][15] = top_tap[4];

    candidate[HORIZONTAL_UP][0]  = up_value[0];
    candidate[HORIZONTAL_UP][1]  = up_value[1];
    candidate[HORIZONTAL_UP][2]  = up_value[2];
    candidate[HORIZONTAL_UP][3]  = up_value[3];
    candidate[HORIZONTAL_UP][4]  = up_value[2];
    candidate[HORIZONTAL_UP][5]  = up_value[3];
    candidate[HORIZONTAL_UP][6]  = up_value[4];
    candidate[HORIZONTAL_UP][7]  = up_value[5];
    candidate[HORIZONTAL_UP][8]  = up_value[4];
    candidate[HORIZONTAL_UP][9]  = up_value[5];
    candidate[HORIZONTAL_UP][10] = up_value[7];
    candidate[HORIZONTAL_UP][11] = up_value[6];
    candidate[HORIZONTAL_UP][12] = up_value[7];
    candidate[HORIZONTAL_UP][13] = up_value[6];
    candidate[HORIZONTAL_UP][14] = up_value[8];
    candidate[HORIZONTAL_UP][15] = up_value[9];
  end

  // Select the block's mode
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pred[p] = 8'd0;
      for (int m = 0; m < 9; m++) begin
        pred[p] = pred[p] | ({8{mode[m]}} & candidate[m][p]);
      end
    end
  end

endmodule
