// Luma six-tap interpolation

module interp_luma
#(
  parameter int LANES = 6
)
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Luma window words in stream order
  input  logic            word_valid,
  input  logic [63:0]     word_data,
  input  logic [3:0]      word_row,
  input  logic            word_half,
  input  logic [1:0]      word_frac_x,
  input  logic [1:0]      word_frac_y,
  input  logic [3:0]      word_tag,

  // Predicted quadrant rows
  output logic            row_valid,
  output logic [2:0]      row_index,
  output logic [63:0]     row_data,
  output logic [3:0]      row_tag
);

  localparam int PHASES = (8 + LANES - 1) / LANES;
  localparam int LATENCY = 2;

  localparam logic [1:0] MODE_COPY      = 2'd0;
  localparam logic [1:0] MODE_SIX_TAP   = 2'd1;
  localparam logic [1:0] MODE_PAIR_SUM  = 2'd2;
  localparam logic [1:0] MODE_PAIR_MEAN = 2'd3;

  // Control of one row in flight
  typedef struct packed {
    logic       valid;
    logic       phase;
    logic [3:0] row;
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic [3:0] tag;
  } row_control_t;

  // Assemble a window row from its two words
  logic             first_gclk;
  logic             row_gclk;
  logic [63:0]      first_word;
  logic [15:0][7:0] row_pixels;
  row_control_t     row_control;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (word_valid & ~word_half),
    .test_enable (scan_en),
    .gated_clk   (first_gclk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (word_valid & word_half),
    .test_enable (scan_en),
    .gated_clk   (row_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_word <= word_data;
  end

  always_ff @(posedge row_gclk) begin
    row_pixels <= {word_data, first_word};
  end

  // Issue the horizontal phases of each row, one a cycle
  row_control_t h_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_control <= '0;
    end else if (word_valid & word_half) begin
      row_control.valid  <= 1'b1;
      row_control.phase  <= 1'b0;
      row_control.row    <= word_row;
      row_control.frac_x <= word_frac_x;
      row_control.frac_y <= word_frac_y;
      row_control.tag    <= word_tag;
    end else if (row_control.valid && PHASES > 1 && !row_control.phase) begin
      row_control.phase <= 1'b1;
    end else begin
      row_control.valid <= 1'b0;
    end
  end

  assign h_issue = row_control;

  // Row control delayed by the lane latency
  row_control_t [LATENCY-1:0] h_delay;

  // Horizontal lanes
  logic             pair_h;
  logic [1:0]       h_mode;
  logic [LANES-1:0][8:0] h_result;

  assign pair_h = h_issue.frac_x == 2'd3 && h_issue.frac_y == 2'd3;
  assign h_mode = pair_h ? MODE_PAIR_SUM : (h_issue.frac_x == 2'd0 ? MODE_COPY : MODE_SIX_TAP);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_h_lane
    logic [5:0][8:0] taps;

    // Column of this lane in phase 1 exists only for the lanes below 8 - LANES
    always_comb begin
      for (int tap = 0; tap < 6; tap++) begin
        if (PHASES > 1 && h_issue.phase && lane + LANES < 8) begin
          taps[tap] = {1'b0, row_pixels[(lane + LANES + tap) % 16]};
        end else begin
          taps[tap] = {1'b0, row_pixels[(lane + tap) % 16]};
        end
      end
    end

    interp_six_tap u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .stage_1_enable (h_issue.valid),
      .stage_2_enable (h_delay[0].valid),
      .mode   (h_mode),
      .frac   (h_issue.frac_x),
      .taps   (taps),
      .result (h_result[lane])
    );
  end

  // Delay the row control by the lane latency

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_delay <= '0;
    end else begin
      h_delay[0] <= h_issue;
      for (int stage = 1; stage < LATENCY; stage++) begin
        h_delay[stage] <= h_delay[stage-1];
      end
    end
  end

  row_control_t h_done;
  logic         h_row_complete;

  assign h_done         = h_delay[LATENCY-1];
  assign h_row_complete = h_done.valid && (PHASES == 1 || h_done.phase);

  // Keep the first phase of a row until the second one arrives
  logic [LANES-1:0][8:0] h_part;

  logic h_part_clk;

  clock_gate u_h_part_gate (
    .clk         (clk),
    .enable      (h_done.valid & ~h_done.phase),
    .test_enable (scan_en),
    .gated_clk   (h_part_clk)
  );

  always_ff @(posedge h_part_clk) begin
    h_part <= h_result;
  end

  logic [7:0][8:0] h_row;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      if (PHASES == 1) begin
        h_row[column] = h_result[column % LANES];
      end else if (column < LANES) begin
        h_row[column] = h_part[column % LANES];
      end else begin
        h_row[column] = h_result[column % LANES];
      end
    end
  end

  // Window of the six newest filtered rows, oldest first
  logic                 window_gclk;
  logic [5:0][7:0][8:0] window;
  row_control_t         window_control;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (h_row_complete),
    .test_enable (scan_en),
    .gated_clk   (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    for (int row = 0; row < 5; row++) begin
      window[row] <= window[row+1];
    end
    window[5] <= h_row;
  end

  // Issue the vertical phases once the window holds rows r to r+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_control <= '0;
    end else if (h_row_complete) begin
      window_control       <= h_done;
      window_control.valid <= h_done.row >= 4'd5;
      window_control.phase <= 1'b0;
    end else if (window_control.valid && PHASES > 1 && !window_control.phase) begin
      window_control.phase <= 1'b1;
    end else begin
      window_control.valid <= 1'b0;
    end
  end

  // Output rows keep no filter positions
  typedef struct packed {
    logic       valid;
    logic       phase;
    logic [3:0] row;
    logic [3:0] tag;
  } out_control_t;

  out_control_t [LATENCY-1:0] v_delay;

  // Vertical lanes
  logic             pair_v;
  logic [1:0]       v_mode;
  logic [LANES-1:0][8:0] v_result;

  assign pair_v = window_control.frac_x == 2'd3 && window_control.frac_y == 2'd3;
  assign v_mode = pair_v ? MODE_PAIR_MEAN : (window_control.frac_y == 2'd0 ? MODE_COPY : MODE_SIX_TAP);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_v_lane
    logic [5:0][8:0] taps;

    always_comb begin
      for (int tap = 0; tap < 6; tap++) begin
        if (PHASES > 1 && window_control.phase && lane + LANES < 8) begin
          taps[tap] = window[tap][(lane + LANES) % 8];
        end else begin
          taps[tap] = window[tap][lane % 8];
        end
      end
    end

    interp_six_tap u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .stage_1_enable (window_control.valid),
      .stage_2_enable (v_delay[0].valid),
      .mode   (v_mode),
      .frac   (window_control.frac_y),
      .taps   (taps),
      .result (v_result[lane])
    );
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_delay <= '0;
    end else begin
      v_delay[0].valid <= window_control.valid;
      v_delay[0].phase <= window_control.phase;
      v_delay[0].row   <= window_control.row;
      v_delay[0].tag   <= window_control.tag;
      for (int stage = 1; stage < LATENCY; stage++) begin
        v_delay[stage] <= v_delay[stage-1];
      end
    end
  end

  out_control_t v_done;
  logic         v_row_complete;

  assign v_done         = v_delay[LATENCY-1];
  assign v_row_complete = v_done.valid && (PHASES == 1 || v_done.phase);

  logic [LANES-1:0][7:0] v_part;

  logic v_part_clk;

  clock_gate u_v_part_gate (
    .clk         (clk),
    .enable      (v_done.valid & ~v_done.phase),
    .test_enable (scan_en),
    .gated_clk   (v_part_clk)
  );

  always_ff @(posedge v_part_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      v_part[lane] <= v_result[lane][7:0];
    end
  end

  // Register the predicted row
  logic       out_gclk;
  logic [7:0][7:0] out_pixels;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (v_row_complete),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    for (int column = 0; column < 8; column++) begin
      if (PHASES == 1) begin
        out_pixels[column] <= v_result[column % LANES][7:0];
      end else if (column < LANES) begin
        out_pixels[column] <= v_part[column % LANES];
      end else begin
        out_pixels[column] <= v_result[column % LANES][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_index <= 3'd0;
      row_tag   <= 4'd0;
    end else begin
      row_valid <= v_row_complete;
      if (v_row_complete) begin
        row_index <= 3'(v_done.row - 4'd5);
        row_tag   <= v_done.tag;
      end
    end
  end

  assign row_data = out_pixels;

endmodule
