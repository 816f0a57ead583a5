# RV40 reconstruction block, ECO revision: the budgets that the top level's relocation asks for
# Included ahead of the base limits, so that these entries bind ref_* and pix_* first.

kind = "block"
kit = "ihp-sg13g2"

# Reference stream, 55% of the core period outside
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# Pixel stream, 50% of the core period outside
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
