# Frozen check of the ECO against release 1.1's layout, run alone by make frozen_eco.
# The ECO may change wires and vias only: every cell, fill included, stays
# where it was, and so do the pins and the outline.
include = ["signoff/viola_hpr_eco.toml"]

[frozen]
start = "build/flow/spares/viola_hpr.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

