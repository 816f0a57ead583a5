# RV40 reconstruction block, ECO revision

include = ["signoff/rv40_recon_eco.limits.toml", "signoff/rv40_recon.limits.toml", "signoff/rv40_recon.power.toml", "signoff/rv40_recon.common.toml"]
name = "rv40_recon_eco"

# The base flow's build folder, which holds the ECO's own folder
[vars]
flow = "build/flow"

# The netlist is unchanged in function, so synthesis stays the base's
[files]
synth = "$flow/synth/rv40_recon.v"
def = "$flow/eco/final/rv40_recon.def"
gds = "$flow/eco/final/rv40_recon.gds"

# Hold the ECO to the routed base, which it changes only by added buffers and diodes
[frozen]
start = "$flow/final/rv40_recon.def"
keep = ["logic", "clock_tree", "placement", "outline", "pin_order"]
reason = "the ECO moves the reference pins and adds data buffers on the routed base, with the clock tree, the macros and every placed cell left as they are"

# Functional mode at the ECO budgets
[[mode]]
name = "func"
sdc = ["constraints/rv40_recon_eco_func.sdc"]

# Scan shift, as in the base
[[mode]]
name = "shift"
sdc = ["constraints/rv40_recon_shift.sdc"]
