# LPDDR6 channel slice, revision 1 at RTL
include = ["signoff/lpddr6_mc.limits.toml", "signoff/lpddr6_mc_common.toml"]
name = "lpddr6_mc_rev1"

# patched copy that make revision-1 writes
design = "build/revision_1/design.json"

[files]
synth = "build/revision_1/synth/lpddr6_mc.v"
