include = "signoff/stockerau_avg.limits.toml"
design = "build/stepb/$step/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# stepping B after both changes; -D variant=stepb1 -D step=phase_clear
# judges the database after change 1 alone against its own patched RTL
[vars]
variant = "stepb"
step = "saturation_flag"

[files]
synth = "build/flow/results/asap7/stockerau_avg/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/stockerau_avg/$variant/6_final.odb"
gds = "build/flow/results/asap7/stockerau_avg/$variant/6_final.gds"

# metal only: every instance of the base's final database keeps its master,
# place and orientation, and the tree, pins and outline stay
[frozen]
start = "build/flow/results/asap7/stockerau_avg/eco/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_2"]
reason = "lockup latch where scan chain 2 passes from core_clk to axi_clk registers"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word is ignored"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset input passes a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds both resets inactive while shifting"

# micro-bumps on a 50 um grid for each rail, each fed at nine points on the
# three M9 straps of its rail under the pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 12.147, 4.645], ["M9", 12.147, 9.645], ["M9", 12.147, 14.645],
  ["M9", 19.29, 4.645], ["M9", 19.29, 9.645], ["M9", 19.29, 14.645],
  ["M9", 26.433, 4.645], ["M9", 26.433, 9.645], ["M9", 26.433, 14.645],
  ["M9", 12.147, 54.645], ["M9", 12.147, 59.645], ["M9", 12.147, 64.645],
  ["M9", 19.29, 54.645], ["M9", 19.29, 59.645], ["M9", 19.29, 64.645],
  ["M9", 26.433, 54.645], ["M9", 26.433, 59.645], ["M9", 26.433, 64.645],
  ["M9", 12.147, 104.645], ["M9", 12.147, 109.645], ["M9", 12.147, 114.645],
  ["M9", 19.29, 104.645], ["M9", 19.29, 109.645], ["M9", 19.29, 114.645],
  ["M9", 26.433, 104.645], ["M9", 26.433, 109.645], ["M9", 26.433, 114.645],
  ["M9", 12.147, 154.645], ["M9", 12.147, 159.645], ["M9", 12.147, 164.645],
  ["M9", 19.29, 154.645], ["M9", 19.29, 159.645], ["M9", 19.29, 164.645],
  ["M9", 26.433, 154.645], ["M9", 26.433, 159.645], ["M9", 26.433, 164.645],
  ["M9", 62.147, 4.645], ["M9", 62.147, 9.645], ["M9", 62.147, 14.645],
  ["M9", 69.29, 4.645], ["M9", 69.29, 9.645], ["M9", 69.29, 14.645],
  ["M9", 76.433, 4.645], ["M9", 76.433, 9.645], ["M9", 76.433, 14.645],
  ["M9", 62.147, 54.645], ["M9", 62.147, 59.645], ["M9", 62.147, 64.645],
  ["M9", 69.29, 54.645], ["M9", 69.29, 59.645], ["M9", 69.29, 64.645],
  ["M9", 76.433, 54.645], ["M9", 76.433, 59.645], ["M9", 76.433, 64.645],
  ["M9", 62.147, 104.645], ["M9", 62.147, 109.645], ["M9", 62.147, 114.645],
  ["M9", 69.29, 104.645], ["M9", 69.29, 109.645], ["M9", 69.29, 114.645],
  ["M9", 76.433, 104.645], ["M9", 76.433, 109.645], ["M9", 76.433, 114.645],
  ["M9", 62.147, 154.645], ["M9", 62.147, 159.645], ["M9", 62.147, 164.645],
  ["M9", 69.29, 154.645], ["M9", 69.29, 159.645], ["M9", 69.29, 164.645],
  ["M9", 76.433, 154.645], ["M9", 76.433, 159.645], ["M9", 76.433, 164.645],
  ["M9", 112.147, 4.645], ["M9", 112.147, 9.645], ["M9", 112.147, 14.645],
  ["M9", 119.29, 4.645], ["M9", 119.29, 9.645], ["M9", 119.29, 14.645],
  ["M9", 126.433, 4.645], ["M9", 126.433, 9.645], ["M9", 126.433, 14.645],
  ["M9", 112.147, 54.645], ["M9", 112.147, 59.645], ["M9", 112.147, 64.645],
  ["M9", 119.29, 54.645], ["M9", 119.29, 59.645], ["M9", 119.29, 64.645],
  ["M9", 126.433, 54.645], ["M9", 126.433, 59.645], ["M9", 126.433, 64.645],
  ["M9", 112.147, 104.645], ["M9", 112.147, 109.645], ["M9", 112.147, 114.645],
  ["M9", 119.29, 104.645], ["M9", 119.29, 109.645], ["M9", 119.29, 114.645],
  ["M9", 126.433, 104.645], ["M9", 126.433, 109.645], ["M9", 126.433, 114.645],
  ["M9", 112.147, 154.645], ["M9", 112.147, 159.645], ["M9", 112.147, 164.645],
  ["M9", 119.29, 154.645], ["M9", 119.29, 159.645], ["M9", 119.29, 164.645],
  ["M9", 126.433, 154.645], ["M9", 126.433, 159.645], ["M9", 126.433, 164.645],
  ["M9", 162.147, 4.645], ["M9", 162.147, 9.645], ["M9", 162.147, 14.645],
  ["M9", 169.29, 4.645], ["M9", 169.29, 9.645], ["M9", 169.29, 14.645],
  ["M9", 176.433, 4.645], ["M9", 176.433, 9.645], ["M9", 176.433, 14.645],
  ["M9", 162.147, 54.645], ["M9", 162.147, 59.645], ["M9", 162.147, 64.645],
  ["M9", 169.29, 54.645], ["M9", 169.29, 59.645], ["M9", 169.29, 64.645],
  ["M9", 176.433, 54.645], ["M9", 176.433, 59.645], ["M9", 176.433, 64.645],
  ["M9", 162.147, 104.645], ["M9", 162.147, 109.645], ["M9", 162.147, 114.645],
  ["M9", 169.29, 104.645], ["M9", 169.29, 109.645], ["M9", 169.29, 114.645],
  ["M9", 176.433, 104.645], ["M9", 176.433, 109.645], ["M9", 176.433, 114.645],
  ["M9", 162.147, 154.645], ["M9", 162.147, 159.645], ["M9", 162.147, 164.645],
  ["M9", 169.29, 154.645], ["M9", 169.29, 159.645], ["M9", 169.29, 164.645],
  ["M9", 176.433, 154.645], ["M9", 176.433, 159.645], ["M9", 176.433, 164.645],
  ["M9", 212.147, 4.645], ["M9", 212.147, 9.645], ["M9", 212.147, 14.645],
  ["M9", 219.29, 4.645], ["M9", 219.29, 9.645], ["M9", 219.29, 14.645],
  ["M9", 226.433, 4.645], ["M9", 226.433, 9.645], ["M9", 226.433, 14.645],
  ["M9", 212.147, 54.645], ["M9", 212.147, 59.645], ["M9", 212.147, 64.645],
  ["M9", 219.29, 54.645], ["M9", 219.29, 59.645], ["M9", 219.29, 64.645],
  ["M9", 226.433, 54.645], ["M9", 226.433, 59.645], ["M9", 226.433, 64.645],
  ["M9", 212.147, 104.645], ["M9", 212.147, 109.645], ["M9", 212.147, 114.645],
  ["M9", 219.29, 104.645], ["M9", 219.29, 109.645], ["M9", 219.29, 114.645],
  ["M9", 226.433, 104.645], ["M9", 226.433, 109.645], ["M9", 226.433, 114.645],
  ["M9", 212.147, 154.645], ["M9", 212.147, 159.645], ["M9", 212.147, 164.645],
  ["M9", 219.29, 154.645], ["M9", 219.29, 159.645], ["M9", 219.29, 164.645],
  ["M9", 226.433, 154.645], ["M9", 226.433, 159.645], ["M9", 226.433, 164.645],
  ["M9", 262.147, 4.645], ["M9", 262.147, 9.645], ["M9", 262.147, 14.645],
  ["M9", 269.29, 4.645], ["M9", 269.29, 9.645], ["M9", 269.29, 14.645],
  ["M9", 276.433, 4.645], ["M9", 276.433, 9.645], ["M9", 276.433, 14.645],
  ["M9", 262.147, 54.645], ["M9", 262.147, 59.645], ["M9", 262.147, 64.645],
  ["M9", 269.29, 54.645], ["M9", 269.29, 59.645], ["M9", 269.29, 64.645],
  ["M9", 276.433, 54.645], ["M9", 276.433, 59.645], ["M9", 276.433, 64.645],
  ["M9", 262.147, 104.645], ["M9", 262.147, 109.645], ["M9", 262.147, 114.645],
  ["M9", 269.29, 104.645], ["M9", 269.29, 109.645], ["M9", 269.29, 114.645],
  ["M9", 276.433, 104.645], ["M9", 276.433, 109.645], ["M9", 276.433, 114.645],
  ["M9", 262.147, 154.645], ["M9", 262.147, 159.645], ["M9", 262.147, 164.645],
  ["M9", 269.29, 154.645], ["M9", 269.29, 159.645], ["M9", 269.29, 164.645],
  ["M9", 276.433, 154.645], ["M9", 276.433, 159.645], ["M9", 276.433, 164.645],
  ["M9", 312.147, 4.645], ["M9", 312.147, 9.645], ["M9", 312.147, 14.645],
  ["M9", 319.29, 4.645], ["M9", 319.29, 9.645], ["M9", 319.29, 14.645],
  ["M9", 326.433, 4.645], ["M9", 326.433, 9.645], ["M9", 326.433, 14.645],
  ["M9", 312.147, 54.645], ["M9", 312.147, 59.645], ["M9", 312.147, 64.645],
  ["M9", 319.29, 54.645], ["M9", 319.29, 59.645], ["M9", 319.29, 64.645],
  ["M9", 326.433, 54.645], ["M9", 326.433, 59.645], ["M9", 326.433, 64.645],
  ["M9", 312.147, 104.645], ["M9", 312.147, 109.645], ["M9", 312.147, 114.645],
  ["M9", 319.29, 104.645], ["M9", 319.29, 109.645], ["M9", 319.29, 114.645],
  ["M9", 326.433, 104.645], ["M9", 326.433, 109.645], ["M9", 326.433, 114.645],
  ["M9", 312.147, 154.645], ["M9", 312.147, 159.645], ["M9", 312.147, 164.645],
  ["M9", 319.29, 154.645], ["M9", 319.29, 159.645], ["M9", 319.29, 164.645],
  ["M9", 326.433, 154.645], ["M9", 326.433, 159.645], ["M9", 326.433, 164.645],
]
sources.VSS = [
  ["M9", 37.147, 29.645], ["M9", 37.147, 34.645], ["M9", 37.147, 39.645],
  ["M9", 44.29, 29.645], ["M9", 44.29, 34.645], ["M9", 44.29, 39.645],
  ["M9", 51.433, 29.645], ["M9", 51.433, 34.645], ["M9", 51.433, 39.645],
  ["M9", 37.147, 79.645], ["M9", 37.147, 84.645], ["M9", 37.147, 89.645],
  ["M9", 44.29, 79.645], ["M9", 44.29, 84.645], ["M9", 44.29, 89.645],
  ["M9", 51.433, 79.645], ["M9", 51.433, 84.645], ["M9", 51.433, 89.645],
  ["M9", 37.147, 129.645], ["M9", 37.147, 134.645], ["M9", 37.147, 139.645],
  ["M9", 44.29, 129.645], ["M9", 44.29, 134.645], ["M9", 44.29, 139.645],
  ["M9", 51.433, 129.645], ["M9", 51.433, 134.645], ["M9", 51.433, 139.645],
  ["M9", 87.147, 29.645], ["M9", 87.147, 34.645], ["M9", 87.147, 39.645],
  ["M9", 94.29, 29.645], ["M9", 94.29, 34.645], ["M9", 94.29, 39.645],
  ["M9", 101.433, 29.645], ["M9", 101.433, 34.645], ["M9", 101.433, 39.645],
  ["M9", 87.147, 79.645], ["M9", 87.147, 84.645], ["M9", 87.147, 89.645],
  ["M9", 94.29, 79.645], ["M9", 94.29, 84.645], ["M9", 94.29, 89.645],
  ["M9", 101.433, 79.645], ["M9", 101.433, 84.645], ["M9", 101.433, 89.645],
  ["M9", 87.147, 129.645], ["M9", 87.147, 134.645], ["M9", 87.147, 139.645],
  ["M9", 94.29, 129.645], ["M9", 94.29, 134.645], ["M9", 94.29, 139.645],
  ["M9", 101.433, 129.645], ["M9", 101.433, 134.645], ["M9", 101.433, 139.645],
  ["M9", 137.147, 29.645], ["M9", 137.147, 34.645], ["M9", 137.147, 39.645],
  ["M9", 144.29, 29.645], ["M9", 144.29, 34.645], ["M9", 144.29, 39.645],
  ["M9", 151.433, 29.645], ["M9", 151.433, 34.645], ["M9", 151.433, 39.645],
  ["M9", 137.147, 79.645], ["M9", 137.147, 84.645], ["M9", 137.147, 89.645],
  ["M9", 144.29, 79.645], ["M9", 144.29, 84.645], ["M9", 144.29, 89.645],
  ["M9", 151.433, 79.645], ["M9", 151.433, 84.645], ["M9", 151.433, 89.645],
  ["M9", 137.147, 129.645], ["M9", 137.147, 134.645], ["M9", 137.147, 139.645],
  ["M9", 144.29, 129.645], ["M9", 144.29, 134.645], ["M9", 144.29, 139.645],
  ["M9", 151.433, 129.645], ["M9", 151.433, 134.645], ["M9", 151.433, 139.645],
  ["M9", 187.147, 29.645], ["M9", 187.147, 34.645], ["M9", 187.147, 39.645],
  ["M9", 194.29, 29.645], ["M9", 194.29, 34.645], ["M9", 194.29, 39.645],
  ["M9", 201.433, 29.645], ["M9", 201.433, 34.645], ["M9", 201.433, 39.645],
  ["M9", 187.147, 79.645], ["M9", 187.147, 84.645], ["M9", 187.147, 89.645],
  ["M9", 194.29, 79.645], ["M9", 194.29, 84.645], ["M9", 194.29, 89.645],
  ["M9", 201.433, 79.645], ["M9", 201.433, 84.645], ["M9", 201.433, 89.645],
  ["M9", 187.147, 129.645], ["M9", 187.147, 134.645], ["M9", 187.147, 139.645],
  ["M9", 194.29, 129.645], ["M9", 194.29, 134.645], ["M9", 194.29, 139.645],
  ["M9", 201.433, 129.645], ["M9", 201.433, 134.645], ["M9", 201.433, 139.645],
  ["M9", 237.147, 29.645], ["M9", 237.147, 34.645], ["M9", 237.147, 39.645],
  ["M9", 244.29, 29.645], ["M9", 244.29, 34.645], ["M9", 244.29, 39.645],
  ["M9", 251.433, 29.645], ["M9", 251.433, 34.645], ["M9", 251.433, 39.645],
  ["M9", 237.147, 79.645], ["M9", 237.147, 84.645], ["M9", 237.147, 89.645],
  ["M9", 244.29, 79.645], ["M9", 244.29, 84.645], ["M9", 244.29, 89.645],
  ["M9", 251.433, 79.645], ["M9", 251.433, 84.645], ["M9", 251.433, 89.645],
  ["M9", 237.147, 129.645], ["M9", 237.147, 134.645], ["M9", 237.147, 139.645],
  ["M9", 244.29, 129.645], ["M9", 244.29, 134.645], ["M9", 244.29, 139.645],
  ["M9", 251.433, 129.645], ["M9", 251.433, 134.645], ["M9", 251.433, 139.645],
  ["M9", 287.147, 29.645], ["M9", 287.147, 34.645], ["M9", 287.147, 39.645],
  ["M9", 294.29, 29.645], ["M9", 294.29, 34.645], ["M9", 294.29, 39.645],
  ["M9", 301.433, 29.645], ["M9", 301.433, 34.645], ["M9", 301.433, 39.645],
  ["M9", 287.147, 79.645], ["M9", 287.147, 84.645], ["M9", 287.147, 89.645],
  ["M9", 294.29, 79.645], ["M9", 294.29, 84.645], ["M9", 294.29, 89.645],
  ["M9", 301.433, 79.645], ["M9", 301.433, 84.645], ["M9", 301.433, 89.645],
  ["M9", 287.147, 129.645], ["M9", 287.147, 134.645], ["M9", 287.147, 139.645],
  ["M9", 294.29, 129.645], ["M9", 294.29, 134.645], ["M9", 294.29, 139.645],
  ["M9", 301.433, 129.645], ["M9", 301.433, 134.645], ["M9", 301.433, 139.645],
]
