# Viola-HPR release 1.2: release 1.1 with the metal-only ECO of
# eco/ahb_reset.patch, whose RTL and bench make writes to build/eco/source
include = ["signoff/viola_hpr_common.toml"]
name = "viola_hpr_eco-$variant"
design = "build/eco/source/design.json"

[files]
synth = "build/flow/eco_synth/viola_hpr.v"
def = "build/flow/eco/viola_hpr.def"
gds = "build/flow/final/viola_hpr.gds"
