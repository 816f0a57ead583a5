// Six-tap interpolation lane

module interp_six_tap
(
  input  logic            clk,
  input  logic            scan_en,
  // A row phase enters stage 1 (taps valid), and leaves stage 1 for stage 2
  input  logic            stage_1_enable,
  input  logic            stage_2_enable,

  // Tap 2 is the pixel at or left of (above) the output position
  input  logic [1:0]      mode,
  input  logic [1:0]      frac,
  input  logic [5:0][8:0] taps,
  output logic [8:0]      result
);

  // Mode 0 copies tap 2
  localparam logic [1:0] MODE_SIX_TAP   = 2'd1;
  localparam logic [1:0] MODE_PAIR_SUM  = 2'd2;
  localparam logic [1:0] MODE_PAIR_MEAN = 2'd3;

  // Each stage is clocked only when a row phase enters it
  logic stage_1_clk;
  logic stage_2_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (stage_1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  // Stage 1: symmetric pair sums
  logic [1:0] mode_1;
  logic [1:0] frac_1;
  logic [9:0] outer_1;
  logic [9:0] inner_1;
  logic [9:0] center_1;
  logic [7:0] boost_1;
  logic [8:0] copy_1;

  always_ff @(posedge stage_1_clk) begin
    mode_1   <= mode;
    frac_1   <= frac;
    outer_1  <= {1'b0, taps[0]} + {1'b0, taps[5]};
    inner_1  <= {1'b0, taps[1]} + {1'b0, taps[4]};
    center_1 <= {1'b0, taps[2]} + {1'b0, taps[3]};
    copy_1   <= taps[2];
    case (frac)
      2'd1:    boost_1 <= taps[2][7:0];
      2'd3:    boost_1 <= taps[3][7:0];
      default: boost_1 <= 8'd0;
    endcase
  end

  // Stage 2: sum, shift and clip, with 52 split as 20 + 32 so that one sum serves every position
  logic signed [15:0] outer_s;
  logic signed [15:0] inner_s;
  logic signed [15:0] center_s;
  logic signed [15:0] boost_s;
  logic signed [15:0] rounding;
  logic signed [15:0] total;
  logic signed [15:0] shifted;

  assign outer_s  = signed'({6'd0, outer_1});
  assign inner_s  = signed'({6'd0, inner_1});
  assign center_s = signed'({6'd0, center_1});
  assign boost_s  = signed'({3'd0, boost_1, 5'd0});
  assign rounding = (frac_1 == 2'd2) ? 16'sd16 : 16'sd32;
  assign total    = outer_s - inner_s - (inner_s <<< 2) + (center_s <<< 4) + (center_s <<< 2)
                    + boost_s + rounding;
  assign shifted  = (frac_1 == 2'd2) ? (total >>> 5) : (total >>> 6);

  always_ff @(posedge stage_2_clk) begin
    case (mode_1)
      MODE_SIX_TAP: begin
        if (shifted < 0) begin
          result <= 9'd0;
        end else if (shifted > 16'sd255) begin
          result <= 9'd255;
        end else begin
          result <= {1'b0, shifted[7:0]};
        end
      end
      MODE_PAIR_SUM:  result <= center_1[8:0];
      MODE_PAIR_MEAN: result <= {1'b0, 8'((center_1 + 10'd2) >> 2)};
      default:        result <= copy_1;
    endcase
  end

endmodule
