# Frozen check of the spares against release 1.0's layout, run alone by make frozen
include = ["signoff/viola_hpr.toml"]

[frozen]
start = "build/release-1.0/flow/route/viola_hpr.def"
keep = ["pins", "pin_order", "outline", "placement"]
