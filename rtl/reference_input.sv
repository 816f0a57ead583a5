// Reference stream input and reference store

module reference_input
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Reference stream
  input  logic [63:0]       ref_tdata,
  input  logic              ref_tvalid,
  input  logic              ref_tlast,
  output logic              ref_tready,

  // Picture control: the port takes words while a picture runs. Words of the next picture taken before its
  // start stay in the skid buffer and the store, with their MB ends, and are used for it
  input  logic              picture_active,

  // Store state for the interpolator, pointers modulo 1024
  output logic [9:0]        ref_write_pointer,
  output logic              ref_mb_end_valid,
  output logic [9:0]        ref_mb_end_pointer,
  input  logic              ref_mb_end_pop,
  input  logic [9:0]        ref_release_pointer,

  // Read requests from the interpolator, which win over writes
  input  logic              ref_read_request,
  input  logic [8:0]        ref_read_address,

  // Reference store macro ports, one set for each bank
  output logic [1:0]        ref_bank_enable,
  output logic [1:0]        ref_bank_write,
  output logic [1:0][7:0]   ref_bank_address,
  output logic [63:0]       ref_bank_write_data
);

  // Port register
  logic        port_gclk;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_tvalid;
  logic        port_taken;
  logic        port_valid;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ref_tready),
    .test_enable (scan_en),
    .gated_clk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= ref_tdata;
    port_last <= ref_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tvalid <= 1'b0;
      port_taken  <= 1'b0;
    end else begin
      port_tvalid <= ref_tvalid;
      port_taken  <= ref_tready;
    end
  end

  assign port_valid = port_tvalid & port_taken;

  // Skid buffer of two beats behind the port register
  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_last;
  logic [1:0]       skid_count;
  logic             skid_head;
  logic             skid_tail;
  logic [1:0]       skid_gclk;
  logic [1:0]       skid_load;

  // Pick the oldest beat, the port beat bypassing an empty skid buffer
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  assign beat_valid = (skid_count != 2'd0) | port_valid;
  assign beat_data  = (skid_count != 2'd0) ? skid_data[skid_head] : port_data;
  assign beat_last  = (skid_count != 2'd0) ? skid_last[skid_head] : port_last;

  // Decide the write of this cycle
  logic       store_full;
  logic       list_full;
  logic       read_bank;
  logic       write_bank;
  logic       bank_conflict;
  logic       write_go;

  assign store_full    = 10'(ref_write_pointer - ref_release_pointer) == 10'd512;
  assign write_bank    = ref_write_pointer[8];
  assign read_bank     = ref_read_address[8];
  assign bank_conflict = ref_read_request & (read_bank == write_bank);
  assign write_go      = beat_valid & ~store_full & ~list_full & ~bank_conflict;

  // Move the port beat into the skid buffer unless it is written at once
  logic port_to_skid;
  logic skid_pop;

  assign skid_pop     = write_go & (skid_count != 2'd0);
  assign port_to_skid = port_valid & ~(write_go & (skid_count == 2'd0));

  always_comb begin
    skid_load = 2'b00;
    if (port_to_skid) begin
      skid_load[skid_tail] = 1'b1;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_gclk[entry])
    );

    logic [63:0] entry_data;
    logic        entry_last;

    always_ff @(posedge skid_gclk[entry]) begin
      entry_data <= port_data;
      entry_last <= port_last;
    end

    assign skid_data[entry] = entry_data;
    assign skid_last[entry] = entry_last;
  end

  logic [1:0] skid_count_next;

  always_comb begin
    skid_count_next = skid_count;
    if (port_to_skid & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~port_to_skid) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Keep ready high only while the skid buffer has room for the beat in flight and one more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      ref_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      if (port_to_skid) begin
        skid_tail <= ~skid_tail;
      end
      ref_tready <= picture_active & (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !ref_tready));
    end
  end

  // MB-end list of four entries
  logic [3:0][9:0] end_entries;
  logic [1:0]      end_head;
  logic [1:0]      end_tail;
  logic [2:0]      end_count;
  logic            end_push;

  assign end_push           = write_go & beat_last;
  assign list_full          = end_count[2];
  assign ref_mb_end_valid   = end_count != 3'd0;
  assign ref_mb_end_pointer = end_entries[end_head];

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_entries[end_tail] <= ref_write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_head  <= 2'd0;
      end_tail  <= 2'd0;
      end_count <= 3'd0;
    end else begin
      if (end_push) begin
        end_tail <= end_tail + 2'd1;
      end
      if (ref_mb_end_pop & ref_mb_end_valid) begin
        end_head <= end_head + 2'd1;
      end
      if (end_push & ~(ref_mb_end_pop & ref_mb_end_valid)) begin
        end_count <= end_count + 3'd1;
      end else if (~end_push & ref_mb_end_pop & ref_mb_end_valid) begin
        end_count <= end_count - 3'd1;
      end
    end
  end

  // Write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_write_pointer <= 10'd0;
    end else if (write_go) begin
      ref_write_pointer <= ref_write_pointer + 10'd1;
    end
  end

  // Bank port registers
  logic data_gclk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    ref_bank_write_data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_bank_enable  <= 2'b00;
      ref_bank_write   <= 2'b00;
      ref_bank_address <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (ref_read_request && read_bank == bank[0]) begin
          ref_bank_enable[bank]  <= 1'b1;
          ref_bank_write[bank]   <= 1'b0;
          ref_bank_address[bank] <= ref_read_address[7:0];
        end else if (write_go && write_bank == bank[0]) begin
          ref_bank_enable[bank]  <= 1'b1;
          ref_bank_write[bank]   <= 1'b1;
          ref_bank_address[bank] <= ref_write_pointer[7:0];
        end else begin
          ref_bank_enable[bank]  <= 1'b0;
          ref_bank_write[bank]   <= 1'b0;
        end
      end
    end
  end

endmodule
