rtl/rv40_pkg.sv
rtl/clock_gate.sv
rtl/reconstruct.sv
-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/unit/reconstruct_tb.sv
