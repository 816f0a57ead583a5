// Chroma bilinear interpolation

module interp_chroma
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Chroma window words, Cb rows 0 to 4 then Cr rows 0 to 4
  input  logic            word_valid,
  input  logic [39:0]     word_data,
  input  logic [2:0]      word_row,
  input  logic            word_plane,
  input  logic [1:0]      word_frac_x,
  input  logic [1:0]      word_frac_y,
  input  logic [3:0]      word_tag,

  // Predicted quadrant rows of four pixels
  output logic            row_valid,
  output logic [1:0]      row_index,
  output logic            row_plane,
  output logic [31:0]     row_data,
  output logic [3:0]      row_tag
);

  // Filter each window row in quarter pels, which makes every sum a quarter of RV40's eighth-pel sum
  logic [4:0][7:0] pixels;
  logic [3:0][9:0] h_next;
  logic [2:0]      weight_x;

  assign pixels   = word_data;
  assign weight_x = 3'd4 - {1'b0, word_frac_x};

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      h_next[column] = {7'd0, weight_x} * {2'd0, pixels[column]}
                       + {8'd0, word_frac_x} * {2'd0, pixels[column+1]};
    end
  end

  logic            h_gclk;
  logic [3:0][9:0] h_current;
  logic [3:0][9:0] h_previous;

  clock_gate u_h_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (h_gclk)
  );

  always_ff @(posedge h_gclk) begin
    h_current  <= h_next;
    h_previous <= h_current;
  end

  // Rounding bias by vertical and horizontal position, divided by four like the weights
  logic [3:0] bias_next;

  always_comb begin
    case ({word_frac_y, word_frac_x})
      4'b00_00: bias_next = 4'd0;
      4'b00_01: bias_next = 4'd4;
      4'b00_10: bias_next = 4'd8;
      4'b00_11: bias_next = 4'd4;
      4'b01_00: bias_next = 4'd8;
      4'b01_01: bias_next = 4'd7;
      4'b01_10: bias_next = 4'd8;
      4'b01_11: bias_next = 4'd7;
      4'b10_00: bias_next = 4'd0;
      4'b10_01: bias_next = 4'd8;
      4'b10_10: bias_next = 4'd4;
      4'b10_11: bias_next = 4'd8;
      4'b11_00: bias_next = 4'd8;
      4'b11_01: bias_next = 4'd7;
      4'b11_10: bias_next = 4'd8;
      4'b11_11: bias_next = 4'd7;
    endcase
  end

  logic       h_valid;
  logic [2:0] h_row;
  logic       h_plane;
  logic [1:0] h_frac_y;
  logic [3:0] h_bias;
  logic [3:0] h_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid    <= 1'b0;
      h_row      <= 3'd0;
      h_plane    <= 1'b0;
      h_frac_y   <= 2'd0;
      h_bias     <= 4'd0;
      h_tag      <= 4'd0;
    end else begin
      h_valid <= word_valid;
      if (word_valid) begin
        h_row      <= word_row;
        h_plane    <= word_plane;
        h_frac_y   <= word_frac_y;
        h_bias     <= bias_next;
        h_tag      <= word_tag;
      end
    end
  end

  // Combine two filtered rows vertically
  logic [2:0]       weight_y;
  logic [3:0][11:0] v_sum;
  logic             v_load;

  assign weight_y = 3'd4 - {1'b0, h_frac_y};
  assign v_load   = h_valid && h_row != 3'd0;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      v_sum[column] = {9'd0, weight_y} * {2'd0, h_previous[column]}
                      + {10'd0, h_frac_y} * {2'd0, h_current[column]}
                      + {8'd0, h_bias};
    end
  end

  logic out_gclk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (v_load),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    for (int column = 0; column < 4; column++) begin
      row_data[8*column +: 8] <= v_sum[column][11:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_index <= 2'd0;
      row_plane <= 1'b0;
      row_tag   <= 4'd0;
    end else begin
      row_valid <= v_load;
      if (v_load) begin
        row_index <= 2'(h_row - 3'd1);
        row_plane <= h_plane;
        row_tag   <= h_tag;
      end
    end
  end

endmodule
