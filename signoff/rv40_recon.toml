# RV40 reconstruction block, base revision

include = "signoff/rv40_recon.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rv40_recon.v"
def = "build/flow/final/rv40_recon.def"
gds = "build/flow/final/rv40_recon.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/rv40_recon_func.sdc"]

# Scan shift, both clocks at 25 MHz from the tester
[[mode]]
name = "shift"
sdc = ["constraints/rv40_recon_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains are stitched in layout; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after placement"

# Scan ports in the functional mode, where scan_en holds them idle: half the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift, 40% of the 40 ns tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
