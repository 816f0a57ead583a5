# RV40 reconstruction block, base revision

include = ["signoff/rv40_recon.limits.toml", "signoff/rv40_recon.power.toml", "signoff/rv40_recon.common.toml"]

# The flow's build folder; a trial layout elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rv40_recon.v"
def = "$flow/final/rv40_recon.def"
gds = "$flow/final/rv40_recon.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/rv40_recon_func.sdc"]

# Scan shift, both clocks at 25 MHz from the tester
[[mode]]
name = "shift"
sdc = ["constraints/rv40_recon_shift.sdc"]
