+define+FUNCTIONAL
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/rv40_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/reference_input.sv
rtl/interp_six_tap.sv
rtl/interp_luma.sv
rtl/interp_chroma.sv
rtl/interp_output.sv
rtl/interpolator.sv
tb/unit/interpolator_tb.sv
