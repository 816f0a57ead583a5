-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/rv40_pkg.sv
rtl/clock_gate.sv
rtl/intra_luma4x4.sv
rtl/intra_whole.sv
rtl/intra_predictor.sv
tb/unit/intra_predictor_tb.sv
