// SRAM access count: runs the top-level testbench unchanged and counts, for each unit, the reads and
// writes of each macro and the MBs that the reconstruction stage takes, then prints them at the end.
// It reads the design's internal ports by hierarchical name and drives nothing.

`timescale 1ns/1ps

module sram_access_count;

  rv40_recon_tb u_tb ();

  // Reads and writes of each unit on each macro
  longint coef_write [2];
  longint coef_read [2];
  longint ref_write [2];
  longint ref_read [2];
  longint above_luma_read;
  longint above_luma_write;
  longint above_chroma_read;
  longint above_chroma_write;
  longint recon_mb_read [2];
  longint recon_mb_write [2];
  longint filter_mb_read [2];
  longint filter_mb_write [2];
  longint line_read [6];
  longint line_write [6];
  longint mbs;
  longint cycles;
  bit     counting;

  initial begin
    counting = 1'b0;
    mbs = 0;
    cycles = 0;
    for (int i = 0; i < 2; i++) begin
      coef_write[i] = 0; coef_read[i] = 0; ref_write[i] = 0; ref_read[i] = 0;
      recon_mb_read[i] = 0; recon_mb_write[i] = 0; filter_mb_read[i] = 0; filter_mb_write[i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      line_read[i] = 0; line_write[i] = 0;
    end
    above_luma_read = 0; above_luma_write = 0; above_chroma_read = 0; above_chroma_write = 0;
  end

  // Each macro samples its enable at the clock edge; so does this count
  always @(posedge u_tb.dut.clk) begin
    if (u_tb.dut.core_rst_n === 1'b1) begin
      cycles++;
      if (u_tb.dut.step_start === 1'b1 && u_tb.dut.rec_active === 1'b1) mbs++;
      for (int b = 0; b < 2; b++) begin
        // The syntax stage writes bank syn_bank, the transform reads the other
        if (u_tb.dut.syn_bank === 1'(b)) begin
          if (u_tb.dut.coef_wr_en === 1'b1) coef_write[b]++;
        end else begin
          if (u_tb.dut.coef_rd_en === 1'b1) coef_read[b]++;
        end
        // The reference input writes the store, the interpolator reads it
        if (u_tb.dut.ref_bank_enable[b] === 1'b1) begin
          if (u_tb.dut.ref_bank_write[b] === 1'b1) ref_write[b]++;
          else ref_read[b]++;
        end
        // The reconstruction stage owns buffer rec_mb_buffer, the filter the other
        if (u_tb.dut.rec_mb_buffer === 1'(b)) begin
          if (u_tb.dut.mbr_en === 1'b1) begin
            if (u_tb.dut.mbr_we === 1'b1) recon_mb_write[b]++;
            else recon_mb_read[b]++;
          end
        end else begin
          if (u_tb.dut.mbd_en === 1'b1) begin
            if (u_tb.dut.mbd_we === 1'b1) filter_mb_write[b]++;
            else filter_mb_read[b]++;
          end
        end
      end
      if (u_tb.dut.above_luma_en === 1'b1) begin
        if (u_tb.dut.above_luma_we === 1'b1) above_luma_write++;
        else above_luma_read++;
      end
      if (u_tb.dut.above_chroma_en === 1'b1) begin
        if (u_tb.dut.above_chroma_we === 1'b1) above_chroma_write++;
        else above_chroma_read++;
      end
      for (int k = 0; k < 6; k++) begin
        if (u_tb.dut.line_en[k] === 1'b1) begin
          if (u_tb.dut.line_we[k] === 1'b1) line_write[k]++;
          else line_read[k]++;
        end
      end
    end
  end

  function automatic string per_mb(input longint count);
    return $sformatf("%0d (%.1f an MB)", count, real'(count) / real'(mbs));
  endfunction

  final begin
    $display("ACCESS mbs %0d cycles %0d", mbs, cycles);
    for (int b = 0; b < 2; b++) begin
      $display("ACCESS u_coef_bank%0d syntax_input write %s", b, per_mb(coef_write[b]));
      $display("ACCESS u_coef_bank%0d inverse_transform read %s", b, per_mb(coef_read[b]));
      $display("ACCESS u_ref_bank%0d reference_input write %s", b, per_mb(ref_write[b]));
      $display("ACCESS u_ref_bank%0d interpolator read %s", b, per_mb(ref_read[b]));
      $display("ACCESS u_mb_buffer%0d reconstruct read %s", b, per_mb(recon_mb_read[b]));
      $display("ACCESS u_mb_buffer%0d reconstruct write %s", b, per_mb(recon_mb_write[b]));
      $display("ACCESS u_mb_buffer%0d deblocking_filter read %s", b, per_mb(filter_mb_read[b]));
      $display("ACCESS u_mb_buffer%0d deblocking_filter write %s", b, per_mb(filter_mb_write[b]));
    end
    $display("ACCESS u_above_luma reconstruct read %s", per_mb(above_luma_read));
    $display("ACCESS u_above_luma reconstruct write %s", per_mb(above_luma_write));
    $display("ACCESS u_above_chroma reconstruct read %s", per_mb(above_chroma_read));
    $display("ACCESS u_above_chroma reconstruct write %s", per_mb(above_chroma_write));
    for (int k = 0; k < 6; k++) begin
      $display("ACCESS u_line_bank%0d deblocking_filter read %s", k, per_mb(line_read[k]));
      $display("ACCESS u_line_bank%0d deblocking_filter write %s", k, per_mb(line_write[k]));
    end
    if (mbs == 0) $error("no MB was counted");
  end

endmodule
