# RV40 reconstruction block, trial metal-only change on the ECO revision

include = ["signoff/rv40_recon_eco.limits.toml", "signoff/rv40_recon.limits.toml", "signoff/rv40_recon.power.toml", "signoff/rv40_recon.common.toml"]
name = "rv40_recon_trial"

# The base flow's build folder, which holds the ECO's folder and the trial's inside it
[vars]
flow = "build/flow"

# A spare buffer joins one net: the function is the synthesized netlist's
[files]
synth = "$flow/synth/rv40_recon.v"
def = "$flow/eco/trial/final/rv40_recon.def"
gds = "$flow/eco/trial/final/rv40_recon.gds"

# Held to the ECO revision's final layout in every base layer: wires alone may change
[frozen]
start = "$flow/eco/final/rv40_recon.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: a spare buf_4 that stands in the ECO revision joins one net, by its wires alone, with every cell, fill cell and pin where it was"

# Functional mode at the ECO budgets
[[mode]]
name = "func"
sdc = ["constraints/rv40_recon_eco_func.sdc"]

# Scan shift, as in the base
[[mode]]
name = "shift"
sdc = ["constraints/rv40_recon_shift.sdc"]
