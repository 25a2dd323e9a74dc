include = "signoff/rxfe.limits.toml"
design = "build/eco/design.json"
patience = 3

# The patched RTL's synthesis and the ECO's layout
[files]
synth = "build/eco/synth/rxfe.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset from the chip, released through the two-flop synchronizer u_reset_sync"

# Power in the workload run, and IR drop fed where the chip's TopMetal2
# straps along the block's top and bottom edges meet each TopMetal1 stripe
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 24.60, 12.0], ["TopMetal1", 24.60, 1246.0], ["TopMetal1", 84.60, 12.0], ["TopMetal1", 84.60, 1246.0],
  ["TopMetal1", 144.60, 12.0], ["TopMetal1", 144.60, 1246.0], ["TopMetal1", 204.60, 12.0], ["TopMetal1", 204.60, 1246.0],
  ["TopMetal1", 264.60, 12.0], ["TopMetal1", 264.60, 1246.0], ["TopMetal1", 324.60, 12.0], ["TopMetal1", 324.60, 1246.0],
  ["TopMetal1", 384.60, 12.0], ["TopMetal1", 384.60, 1246.0], ["TopMetal1", 444.60, 12.0], ["TopMetal1", 444.60, 1246.0],
  ["TopMetal1", 504.60, 12.0], ["TopMetal1", 504.60, 1246.0], ["TopMetal1", 564.60, 12.0], ["TopMetal1", 564.60, 1246.0],
  ["TopMetal1", 624.60, 12.0], ["TopMetal1", 624.60, 1246.0], ["TopMetal1", 684.60, 12.0], ["TopMetal1", 684.60, 1246.0],
  ["TopMetal1", 744.60, 12.0], ["TopMetal1", 744.60, 1246.0], ["TopMetal1", 804.60, 12.0], ["TopMetal1", 804.60, 1246.0],
  ["TopMetal1", 864.60, 12.0], ["TopMetal1", 864.60, 1246.0], ["TopMetal1", 924.60, 12.0], ["TopMetal1", 924.60, 1246.0],
  ["TopMetal1", 984.60, 12.0], ["TopMetal1", 984.60, 1246.0], ["TopMetal1", 1044.60, 12.0], ["TopMetal1", 1044.60, 1246.0],
  ["TopMetal1", 1104.60, 12.0], ["TopMetal1", 1104.60, 1246.0], ["TopMetal1", 1164.60, 12.0], ["TopMetal1", 1164.60, 1246.0],
  ["TopMetal1", 1224.60, 12.0], ["TopMetal1", 1224.60, 1246.0], ["TopMetal1", 1284.60, 12.0], ["TopMetal1", 1284.60, 1246.0],
  ["TopMetal1", 1344.60, 12.0], ["TopMetal1", 1344.60, 1246.0], ["TopMetal1", 1404.60, 12.0], ["TopMetal1", 1404.60, 1246.0],
  ["TopMetal1", 1464.60, 12.0], ["TopMetal1", 1464.60, 1246.0], ["TopMetal1", 1524.60, 12.0], ["TopMetal1", 1524.60, 1246.0],
  ["TopMetal1", 1584.60, 12.0], ["TopMetal1", 1584.60, 1246.0], ["TopMetal1", 1644.60, 12.0], ["TopMetal1", 1644.60, 1246.0],
  ["TopMetal1", 1704.60, 12.0], ["TopMetal1", 1704.60, 1246.0],
]
sources.VSS = [
  ["TopMetal1", 54.60, 12.0], ["TopMetal1", 54.60, 1246.0], ["TopMetal1", 114.60, 12.0], ["TopMetal1", 114.60, 1246.0],
  ["TopMetal1", 174.60, 12.0], ["TopMetal1", 174.60, 1246.0], ["TopMetal1", 234.60, 12.0], ["TopMetal1", 234.60, 1246.0],
  ["TopMetal1", 294.60, 12.0], ["TopMetal1", 294.60, 1246.0], ["TopMetal1", 354.60, 12.0], ["TopMetal1", 354.60, 1246.0],
  ["TopMetal1", 414.60, 12.0], ["TopMetal1", 414.60, 1246.0], ["TopMetal1", 474.60, 12.0], ["TopMetal1", 474.60, 1246.0],
  ["TopMetal1", 534.60, 12.0], ["TopMetal1", 534.60, 1246.0], ["TopMetal1", 594.60, 12.0], ["TopMetal1", 594.60, 1246.0],
  ["TopMetal1", 654.60, 12.0], ["TopMetal1", 654.60, 1246.0], ["TopMetal1", 714.60, 12.0], ["TopMetal1", 714.60, 1246.0],
  ["TopMetal1", 774.60, 12.0], ["TopMetal1", 774.60, 1246.0], ["TopMetal1", 834.60, 12.0], ["TopMetal1", 834.60, 1246.0],
  ["TopMetal1", 894.60, 12.0], ["TopMetal1", 894.60, 1246.0], ["TopMetal1", 954.60, 12.0], ["TopMetal1", 954.60, 1246.0],
  ["TopMetal1", 1014.60, 12.0], ["TopMetal1", 1014.60, 1246.0], ["TopMetal1", 1074.60, 12.0], ["TopMetal1", 1074.60, 1246.0],
  ["TopMetal1", 1134.60, 12.0], ["TopMetal1", 1134.60, 1246.0], ["TopMetal1", 1194.60, 12.0], ["TopMetal1", 1194.60, 1246.0],
  ["TopMetal1", 1254.60, 12.0], ["TopMetal1", 1254.60, 1246.0], ["TopMetal1", 1314.60, 12.0], ["TopMetal1", 1314.60, 1246.0],
  ["TopMetal1", 1374.60, 12.0], ["TopMetal1", 1374.60, 1246.0], ["TopMetal1", 1434.60, 12.0], ["TopMetal1", 1434.60, 1246.0],
  ["TopMetal1", 1494.60, 12.0], ["TopMetal1", 1494.60, 1246.0], ["TopMetal1", 1554.60, 12.0], ["TopMetal1", 1554.60, 1246.0],
  ["TopMetal1", 1614.60, 12.0], ["TopMetal1", 1614.60, 1246.0], ["TopMetal1", 1674.60, 12.0], ["TopMetal1", 1674.60, 1246.0],
  ["TopMetal1", 1734.60, 12.0], ["TopMetal1", 1734.60, 1246.0],
]

# Power in the sustained workload at the typical corner: at most 36.0 mW,
# a fifth below release 1.1's 45.0 mW
[[goal]]
figure = "power_mw"
max = 36.0

# Metal-only change on the routed base. The ECO may change the wires and vias
# of Metal1 to Metal5 alone, so every other layer is held: the cells, fill and
# front-end layers by base_layers, and the grid's top layers by layers, which
# lists the layers that must stay as they are.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "The change rewires spares that the base already holds and routes them on Metal2 to Metal5, reaching pins on Metal1. Only the masks of Metal1 to Metal5 and Via1 to Via4 are made anew, and the grid's TopVia1 and TopMetal1 and the empty TopVia2 and TopMetal2 keep theirs."

# A metal-only change adds, removes, resizes and moves no cell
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

# Rerouted nets: the 33 that the cone reads or leaves (24 register outputs of
# its decode, the 8 of lost_reports and the old queue enable), up to 25 that it
# adds (20 of the cone and one for each relief buffer), one tie net for each
# spare used at worst (25) and some 15 neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 100
