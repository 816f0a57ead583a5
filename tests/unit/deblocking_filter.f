+define+FUNCTIONAL
rtl/rv40_pkg.sv
rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/sram_256x64.sv
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/deblock_gated_register.sv
rtl/deblock_qp_table.sv
rtl/deblock_edge_filter.sv
rtl/deblock_step_decoder.sv
rtl/deblocking_filter.sv
rtl/pixel_output.sv
tb/unit/deblocking_filter_tb.sv
