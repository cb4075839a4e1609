# ----------------------------------------------------------------------------
# rob.toml
# Sign-off configuration of the top
# ----------------------------------------------------------------------------

include = "signoff/rob.limits.toml"
design = "design.json"

[files]
synth = "build/rob/synth/rob.v"
def = "build/rob/layout/final.def"
gds = "build/rob/layout/final.gds"
