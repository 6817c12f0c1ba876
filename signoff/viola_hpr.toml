# Viola-HPR release 1.1: the frozen RTL and bench, and the layout with the
# spare cells (make spares, and its GDS with make final_spares). Release 1.2,
# which make signoff signs off, has a configuration of its own.
include = ["signoff/viola_hpr_common.toml"]
name = "viola_hpr-$variant"
design = "design.json"

[files]
synth = "build/flow/synth/viola_hpr.v"
def = "build/flow/spares/viola_hpr.def"
gds = "build/flow/final_spares/viola_hpr.gds"
