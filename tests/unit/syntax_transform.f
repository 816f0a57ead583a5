+define+FUNCTIONAL
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/rv40_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/syntax_input.sv
rtl/transform_butterfly.sv
rtl/inverse_transform.sv
tb/unit/syntax_transform_tb.sv
