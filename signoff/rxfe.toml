include = "signoff/rxfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rxfe.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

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
