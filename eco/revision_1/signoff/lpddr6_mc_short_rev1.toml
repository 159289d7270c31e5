# LPDDR6 channel slice, revision 1 in metal on the short outline
include = ["signoff/lpddr6_mc.limits.toml", "signoff/lpddr6_mc_common.toml"]
name = "lpddr6_mc_short_rev1"

# patched copy that make revision-1 writes
design = "build/revision_1/design.json"

# final layout of make eco; -D layout=PATH.def without the suffix judges another, such as the change before routing
[vars]
layout = "build/layout/short/results/asap7/lpddr6_mc/revision_1/6_final"

[files]
synth = "build/revision_1/synth/lpddr6_mc.v"
def = "$layout.def"
gds = "$layout.gds"

# metal-only change of release 1.2's final layout of this outline
[frozen]
start = "build/layout/short/results/asap7/lpddr6_mc/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "revision 1 is made in metal alone on the spare cells of this layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# power on the sustained workload at most 1% above release 1.2's (89.35 mW)
[[goal]]
figure = "power_mw"
max = 90.24

# Feed points of the supply mesh for static IR analysis
[power]
# Bump sites from 3_3_place_gp.def, written by scripts/bump_sites.py
# 16 um pads on M9 in 1 row(s) at a pitch of 21.6 um, 3 points on each stripe under a pad
# VDD: 8 bumps at x 8.8, 52.0, 95.2, 138.4, 203.2, 246.4, 289.6, 332.8 (y 36.3), 72 points
sources.VDD = [
    ["M9", 4.78, 30.315], ["M9", 4.78, 36.315], ["M9", 4.78, 42.315], ["M9", 10.18, 30.315],
    ["M9", 10.18, 36.315], ["M9", 10.18, 42.315], ["M9", 15.58, 30.315], ["M9", 15.58, 36.315],
    ["M9", 15.58, 42.315], ["M9", 47.98, 30.315], ["M9", 47.98, 36.315], ["M9", 47.98, 42.315],
    ["M9", 53.38, 30.315], ["M9", 53.38, 36.315], ["M9", 53.38, 42.315], ["M9", 58.78, 30.315],
    ["M9", 58.78, 36.315], ["M9", 58.78, 42.315], ["M9", 91.18, 30.315], ["M9", 91.18, 36.315],
    ["M9", 91.18, 42.315], ["M9", 96.58, 30.315], ["M9", 96.58, 36.315], ["M9", 96.58, 42.315],
    ["M9", 101.98, 30.315], ["M9", 101.98, 36.315], ["M9", 101.98, 42.315], ["M9", 134.38, 30.315],
    ["M9", 134.38, 36.315], ["M9", 134.38, 42.315], ["M9", 139.78, 30.315], ["M9", 139.78, 36.315],
    ["M9", 139.78, 42.315], ["M9", 145.18, 30.315], ["M9", 145.18, 36.315], ["M9", 145.18, 42.315],
    ["M9", 199.18, 30.315], ["M9", 199.18, 36.315], ["M9", 199.18, 42.315], ["M9", 204.58, 30.315],
    ["M9", 204.58, 36.315], ["M9", 204.58, 42.315], ["M9", 209.98, 30.315], ["M9", 209.98, 36.315],
    ["M9", 209.98, 42.315], ["M9", 242.38, 30.315], ["M9", 242.38, 36.315], ["M9", 242.38, 42.315],
    ["M9", 247.78, 30.315], ["M9", 247.78, 36.315], ["M9", 247.78, 42.315], ["M9", 253.18, 30.315],
    ["M9", 253.18, 36.315], ["M9", 253.18, 42.315], ["M9", 285.58, 30.315], ["M9", 285.58, 36.315],
    ["M9", 285.58, 42.315], ["M9", 290.98, 30.315], ["M9", 290.98, 36.315], ["M9", 290.98, 42.315],
    ["M9", 296.38, 30.315], ["M9", 296.38, 36.315], ["M9", 296.38, 42.315], ["M9", 328.78, 30.315],
    ["M9", 328.78, 36.315], ["M9", 328.78, 42.315], ["M9", 334.18, 30.315], ["M9", 334.18, 36.315],
    ["M9", 334.18, 42.315], ["M9", 339.58, 30.315], ["M9", 339.58, 36.315], ["M9", 339.58, 42.315],
]
# VSS: 9 bumps at x 30.4, 73.6, 116.8, 160.0, 181.6, 224.8, 268.0, 311.2, 354.4 (y 36.3), 81 points
sources.VSS = [
    ["M9", 23.68, 30.315], ["M9", 23.68, 36.315], ["M9", 23.68, 42.315], ["M9", 29.08, 30.315],
    ["M9", 29.08, 36.315], ["M9", 29.08, 42.315], ["M9", 34.48, 30.315], ["M9", 34.48, 36.315],
    ["M9", 34.48, 42.315], ["M9", 66.88, 30.315], ["M9", 66.88, 36.315], ["M9", 66.88, 42.315],
    ["M9", 72.28, 30.315], ["M9", 72.28, 36.315], ["M9", 72.28, 42.315], ["M9", 77.68, 30.315],
    ["M9", 77.68, 36.315], ["M9", 77.68, 42.315], ["M9", 110.08, 30.315], ["M9", 110.08, 36.315],
    ["M9", 110.08, 42.315], ["M9", 115.48, 30.315], ["M9", 115.48, 36.315], ["M9", 115.48, 42.315],
    ["M9", 120.88, 30.315], ["M9", 120.88, 36.315], ["M9", 120.88, 42.315], ["M9", 153.28, 30.315],
    ["M9", 153.28, 36.315], ["M9", 153.28, 42.315], ["M9", 158.68, 30.315], ["M9", 158.68, 36.315],
    ["M9", 158.68, 42.315], ["M9", 164.08, 30.315], ["M9", 164.08, 36.315], ["M9", 164.08, 42.315],
    ["M9", 174.88, 30.315], ["M9", 174.88, 36.315], ["M9", 174.88, 42.315], ["M9", 180.28, 30.315],
    ["M9", 180.28, 36.315], ["M9", 180.28, 42.315], ["M9", 185.68, 30.315], ["M9", 185.68, 36.315],
    ["M9", 185.68, 42.315], ["M9", 218.08, 30.315], ["M9", 218.08, 36.315], ["M9", 218.08, 42.315],
    ["M9", 223.48, 30.315], ["M9", 223.48, 36.315], ["M9", 223.48, 42.315], ["M9", 228.88, 30.315],
    ["M9", 228.88, 36.315], ["M9", 228.88, 42.315], ["M9", 261.28, 30.315], ["M9", 261.28, 36.315],
    ["M9", 261.28, 42.315], ["M9", 266.68, 30.315], ["M9", 266.68, 36.315], ["M9", 266.68, 42.315],
    ["M9", 272.08, 30.315], ["M9", 272.08, 36.315], ["M9", 272.08, 42.315], ["M9", 304.48, 30.315],
    ["M9", 304.48, 36.315], ["M9", 304.48, 42.315], ["M9", 309.88, 30.315], ["M9", 309.88, 36.315],
    ["M9", 309.88, 42.315], ["M9", 315.28, 30.315], ["M9", 315.28, 36.315], ["M9", 315.28, 42.315],
    ["M9", 347.68, 30.315], ["M9", 347.68, 36.315], ["M9", 347.68, 42.315], ["M9", 353.08, 30.315],
    ["M9", 353.08, 36.315], ["M9", 353.08, 42.315], ["M9", 358.48, 30.315], ["M9", 358.48, 36.315],
    ["M9", 358.48, 42.315],
]
