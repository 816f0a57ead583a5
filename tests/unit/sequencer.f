rtl/rv40_pkg.sv
rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/mb_sequencer.sv
-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/unit/sequencer_tb.sv
