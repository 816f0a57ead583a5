// Pixel stream output

module pixel_output
(
  input  logic              clk,
  input  logic              rst_n,

  // Tile beats from the deblocking filter
  input  logic              tile_valid,
  output logic              tile_ready,
  input  logic [63:0]       tile_data,
  input  logic              tile_last,
  input  logic              tile_first,
  output logic              out_empty,

  // Pixel stream
  output logic [63:0]       pix_tdata,
  output logic              pix_tvalid,
  output logic              pix_tlast,
  output logic              pix_tuser,
  input  logic              pix_tready
);

  // Two-entry queue ahead of the port register
  logic [1:0][65:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic             port_free;

  assign tile_ready = count != 2'd2;
  assign push = tile_valid && tile_ready;

  // The port register advances in the cycle of a transfer, so pix_tready
  // reaches its enable directly. A registered copy would repeat a beat.
  assign port_free = !pix_tvalid || pix_tready;
  assign pop = port_free && count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {tile_first, tile_last, tile_data};
    end
  end

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tlast <= 1'b0;
      pix_tuser <= 1'b0;
    end else if (port_free) begin
      pix_tvalid <= count != 2'd0;
      pix_tlast <= count != 2'd0 && entry[read_pointer][64];
      pix_tuser <= count != 2'd0 && entry[read_pointer][65];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_tdata <= entry[read_pointer][63:0];
    end
  end

  assign out_empty = count == 2'd0 && !pix_tvalid;

endmodule
