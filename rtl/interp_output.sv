// Prediction averaging and MB buffer writes

module interp_output
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tags carry the quadrant in bits 3:2 and the output mode in bits 1:0
  input  logic         luma_valid,
  input  logic [2:0]   luma_row,
  input  logic [63:0]  luma_data,
  input  logic [3:0]   luma_tag,
  input  logic         chroma_valid,
  input  logic [1:0]   chroma_row,
  input  logic         chroma_plane,
  input  logic [31:0]  chroma_data,
  input  logic [3:0]   chroma_tag,

  // Zero fill of an MB whose windows are faulty
  input  logic         fill_start,

  output logic         pred_wr_en,
  output logic [5:0]   pred_wr_addr,
  output logic [63:0]  pred_wr_data,
  output logic [7:0]   pred_wr_mask
);

  // Mode 0 writes the row as it is
  localparam logic [1:0] OUT_STORE   = 2'd1;
  localparam logic [1:0] OUT_AVERAGE = 2'd2;

  // Luma rows of the forward prediction of one quadrant of a bidirectional MB
  logic [7:0][63:0] luma_store;
  logic [7:0]       luma_store_gclk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_luma_store
    logic [63:0] luma_entry;

    clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (luma_valid && luma_tag[1:0] == OUT_STORE && luma_row == entry[2:0]),
      .test_enable (scan_en),
      .gated_clk   (luma_store_gclk[entry])
    );

    always_ff @(posedge luma_store_gclk[entry]) begin
      luma_entry <= luma_data;
    end

    assign luma_store[entry] = luma_entry;
  end

  // Average with the stored forward prediction, rounding up
  logic [63:0] luma_result;
  logic [31:0] chroma_result;
  logic [63:0] luma_forward;
  logic [31:0] chroma_forward;
  logic [8:0]  luma_sum [8];
  logic [8:0]  chroma_sum [4];
  logic [2:0]  chroma_slot;
  logic [7:0][31:0] chroma_store;

  assign chroma_slot    = {chroma_plane, chroma_row};
  assign luma_forward   = luma_store[luma_row];
  assign chroma_forward = chroma_store[chroma_slot];

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      luma_sum[pixel] = {1'b0, luma_data[8*pixel +: 8]} + {1'b0, luma_forward[8*pixel +: 8]} + 9'd1;
      luma_result[8*pixel +: 8] = (luma_tag[1:0] == OUT_AVERAGE) ? luma_sum[pixel][8:1]
                                                                  : luma_data[8*pixel +: 8];
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      chroma_sum[pixel] = {1'b0, chroma_data[8*pixel +: 8]} + {1'b0, chroma_forward[8*pixel +: 8]} + 9'd1;
      chroma_result[8*pixel +: 8] = (chroma_tag[1:0] == OUT_AVERAGE) ? chroma_sum[pixel][8:1]
                                                                      : chroma_data[8*pixel +: 8];
    end
  end

  // Chroma rows wait in their store slot until the write port is free, because luma rows go first
  logic [7:0]       chroma_store_gclk;
  logic [7:0][1:0]  chroma_quadrant;
  logic [7:0]       chroma_pending;
  logic             chroma_write;
  logic [2:0]       drain_slot;

  for (genvar entry = 0; entry < 8; entry++) begin : g_chroma_store
    logic [31:0] chroma_entry;
    logic [1:0]  quadrant_entry;

    clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (chroma_valid && chroma_slot == entry[2:0]),
      .test_enable (scan_en),
      .gated_clk   (chroma_store_gclk[entry])
    );

    always_ff @(posedge chroma_store_gclk[entry]) begin
      chroma_entry   <= chroma_result;
      quadrant_entry <= chroma_tag[3:2];
    end

    assign chroma_store[entry]    = chroma_entry;
    assign chroma_quadrant[entry] = quadrant_entry;
  end

  // Drain the lowest pending slot first
  always_comb begin
    drain_slot = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (chroma_pending[entry]) begin
        drain_slot = 3'(entry);
      end
    end
  end

  // Select the write of this cycle
  logic        fill_active;
  logic [5:0]  fill_address;
  logic        luma_write;
  logic        write_next;
  logic [5:0]  address_next;
  logic [63:0] data_next;
  logic [7:0]  mask_next;
  logic [1:0]  drain_quadrant;

  assign luma_write     = luma_valid && luma_tag[1:0] != OUT_STORE;
  assign chroma_write   = !fill_active && !luma_write && chroma_pending != 8'd0;
  assign write_next     = fill_active || luma_write || chroma_write;
  assign drain_quadrant = chroma_quadrant[drain_slot];

  always_comb begin
    if (fill_active) begin
      address_next = fill_address;
      data_next    = 64'd0;
      mask_next    = 8'hFF;
    end else if (luma_write) begin
      address_next = {1'b0, luma_tag[3], luma_row, luma_tag[2]};
      data_next    = luma_result;
      mask_next    = 8'hFF;
    end else begin
      address_next = {2'b10, drain_slot[2], drain_quadrant[1], drain_slot[1:0]};
      data_next    = {chroma_store[drain_slot], chroma_store[drain_slot]};
      mask_next    = drain_quadrant[0] ? 8'hF0 : 8'h0F;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_pending <= 8'd0;
      fill_active    <= 1'b0;
      fill_address   <= 6'd0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (chroma_valid && chroma_slot == 3'(entry)) begin
          chroma_pending[entry] <= chroma_tag[1:0] != OUT_STORE;
        end else if (chroma_write && drain_slot == 3'(entry)) begin
          chroma_pending[entry] <= 1'b0;
        end
      end
      if (fill_start) begin
        fill_active  <= 1'b1;
        fill_address <= 6'd0;
      end else if (fill_active) begin
        fill_active  <= fill_address != 6'd47;
        fill_address <= fill_address + 6'd1;
      end
    end
  end

  // A slot is never overwritten before it has been written out
  assert property (@(posedge clk) !(chroma_valid && chroma_pending[chroma_slot]
                                    && !(chroma_write && drain_slot == chroma_slot)));

  // Write registers toward the MB buffer
  logic data_gclk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    pred_wr_data <= data_next;
    pred_wr_mask <= mask_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_wr_en   <= 1'b0;
      pred_wr_addr <= 6'd0;
    end else begin
      pred_wr_en <= write_next;
      if (write_next) begin
        pred_wr_addr <= address_next;
      end
    end
  end

endmodule
