+define+FUNCTIONAL
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
/work/main/rtl/rv40_pkg.sv
/work/main/rtl/clock_gate.sv
/work/main/rtl/sram_256x32.sv
/work/main/rtl/syntax_input.sv
/work/main/rtl/transform_butterfly.sv
/work/main/rtl/inverse_transform.sv
/work/main/tb/unit/syntax_transform_tb.sv
