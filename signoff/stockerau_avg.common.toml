# macros, modes, scan, allowances, crossings and feed points, the same for
# both steppings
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
scheme = "other"
from = ["s_axi_aresetn"]
to = ["u_regs.u_slave.*"]
modes = ["func"]
reason = "the raw AXI reset also clears the slave's ready, valid and request registers on the first s_axi_aclk edge that samples it low, as the AXI protocol asks of BVALID and RVALID during reset; it is timed there as an AXI input, and an assertion that meets no edge's setup leaves them for the next edge to clear"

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

# micro-bumps on a 50 um grid for each rail, VDD and VSS rows alternating,
# each fed at nine points on the three M9 straps of its rail under the pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 10.36, 17.145], ["M9", 10.36, 22.145], ["M9", 10.36, 27.145],
  ["M9", 17.504, 17.145], ["M9", 17.504, 22.145], ["M9", 17.504, 27.145],
  ["M9", 24.648, 17.145], ["M9", 24.648, 22.145], ["M9", 24.648, 27.145],
  ["M9", 10.36, 67.145], ["M9", 10.36, 72.145], ["M9", 10.36, 77.145],
  ["M9", 17.504, 67.145], ["M9", 17.504, 72.145], ["M9", 17.504, 77.145],
  ["M9", 24.648, 67.145], ["M9", 24.648, 72.145], ["M9", 24.648, 77.145],
  ["M9", 10.36, 117.145], ["M9", 10.36, 122.145], ["M9", 10.36, 127.145],
  ["M9", 17.504, 117.145], ["M9", 17.504, 122.145], ["M9", 17.504, 127.145],
  ["M9", 24.648, 117.145], ["M9", 24.648, 122.145], ["M9", 24.648, 127.145],
  ["M9", 60.36, 17.145], ["M9", 60.36, 22.145], ["M9", 60.36, 27.145],
  ["M9", 67.504, 17.145], ["M9", 67.504, 22.145], ["M9", 67.504, 27.145],
  ["M9", 74.648, 17.145], ["M9", 74.648, 22.145], ["M9", 74.648, 27.145],
  ["M9", 60.36, 67.145], ["M9", 60.36, 72.145], ["M9", 60.36, 77.145],
  ["M9", 67.504, 67.145], ["M9", 67.504, 72.145], ["M9", 67.504, 77.145],
  ["M9", 74.648, 67.145], ["M9", 74.648, 72.145], ["M9", 74.648, 77.145],
  ["M9", 60.36, 117.145], ["M9", 60.36, 122.145], ["M9", 60.36, 127.145],
  ["M9", 67.504, 117.145], ["M9", 67.504, 122.145], ["M9", 67.504, 127.145],
  ["M9", 74.648, 117.145], ["M9", 74.648, 122.145], ["M9", 74.648, 127.145],
  ["M9", 110.36, 17.145], ["M9", 110.36, 22.145], ["M9", 110.36, 27.145],
  ["M9", 117.504, 17.145], ["M9", 117.504, 22.145], ["M9", 117.504, 27.145],
  ["M9", 124.648, 17.145], ["M9", 124.648, 22.145], ["M9", 124.648, 27.145],
  ["M9", 110.36, 67.145], ["M9", 110.36, 72.145], ["M9", 110.36, 77.145],
  ["M9", 117.504, 67.145], ["M9", 117.504, 72.145], ["M9", 117.504, 77.145],
  ["M9", 124.648, 67.145], ["M9", 124.648, 72.145], ["M9", 124.648, 77.145],
  ["M9", 110.36, 117.145], ["M9", 110.36, 122.145], ["M9", 110.36, 127.145],
  ["M9", 117.504, 117.145], ["M9", 117.504, 122.145], ["M9", 117.504, 127.145],
  ["M9", 124.648, 117.145], ["M9", 124.648, 122.145], ["M9", 124.648, 127.145],
  ["M9", 160.36, 17.145], ["M9", 160.36, 22.145], ["M9", 160.36, 27.145],
  ["M9", 167.504, 17.145], ["M9", 167.504, 22.145], ["M9", 167.504, 27.145],
  ["M9", 174.648, 17.145], ["M9", 174.648, 22.145], ["M9", 174.648, 27.145],
  ["M9", 160.36, 67.145], ["M9", 160.36, 72.145], ["M9", 160.36, 77.145],
  ["M9", 167.504, 67.145], ["M9", 167.504, 72.145], ["M9", 167.504, 77.145],
  ["M9", 174.648, 67.145], ["M9", 174.648, 72.145], ["M9", 174.648, 77.145],
  ["M9", 160.36, 117.145], ["M9", 160.36, 122.145], ["M9", 160.36, 127.145],
  ["M9", 167.504, 117.145], ["M9", 167.504, 122.145], ["M9", 167.504, 127.145],
  ["M9", 174.648, 117.145], ["M9", 174.648, 122.145], ["M9", 174.648, 127.145],
  ["M9", 210.36, 17.145], ["M9", 210.36, 22.145], ["M9", 210.36, 27.145],
  ["M9", 217.504, 17.145], ["M9", 217.504, 22.145], ["M9", 217.504, 27.145],
  ["M9", 224.648, 17.145], ["M9", 224.648, 22.145], ["M9", 224.648, 27.145],
  ["M9", 210.36, 67.145], ["M9", 210.36, 72.145], ["M9", 210.36, 77.145],
  ["M9", 217.504, 67.145], ["M9", 217.504, 72.145], ["M9", 217.504, 77.145],
  ["M9", 224.648, 67.145], ["M9", 224.648, 72.145], ["M9", 224.648, 77.145],
  ["M9", 210.36, 117.145], ["M9", 210.36, 122.145], ["M9", 210.36, 127.145],
  ["M9", 217.504, 117.145], ["M9", 217.504, 122.145], ["M9", 217.504, 127.145],
  ["M9", 224.648, 117.145], ["M9", 224.648, 122.145], ["M9", 224.648, 127.145],
  ["M9", 260.36, 17.145], ["M9", 260.36, 22.145], ["M9", 260.36, 27.145],
  ["M9", 267.504, 17.145], ["M9", 267.504, 22.145], ["M9", 267.504, 27.145],
  ["M9", 274.648, 17.145], ["M9", 274.648, 22.145], ["M9", 274.648, 27.145],
  ["M9", 260.36, 67.145], ["M9", 260.36, 72.145], ["M9", 260.36, 77.145],
  ["M9", 267.504, 67.145], ["M9", 267.504, 72.145], ["M9", 267.504, 77.145],
  ["M9", 274.648, 67.145], ["M9", 274.648, 72.145], ["M9", 274.648, 77.145],
  ["M9", 260.36, 117.145], ["M9", 260.36, 122.145], ["M9", 260.36, 127.145],
  ["M9", 267.504, 117.145], ["M9", 267.504, 122.145], ["M9", 267.504, 127.145],
  ["M9", 274.648, 117.145], ["M9", 274.648, 122.145], ["M9", 274.648, 127.145],
  ["M9", 310.36, 17.145], ["M9", 310.36, 22.145], ["M9", 310.36, 27.145],
  ["M9", 317.504, 17.145], ["M9", 317.504, 22.145], ["M9", 317.504, 27.145],
  ["M9", 324.648, 17.145], ["M9", 324.648, 22.145], ["M9", 324.648, 27.145],
  ["M9", 310.36, 67.145], ["M9", 310.36, 72.145], ["M9", 310.36, 77.145],
  ["M9", 317.504, 67.145], ["M9", 317.504, 72.145], ["M9", 317.504, 77.145],
  ["M9", 324.648, 67.145], ["M9", 324.648, 72.145], ["M9", 324.648, 77.145],
  ["M9", 310.36, 117.145], ["M9", 310.36, 122.145], ["M9", 310.36, 127.145],
  ["M9", 317.504, 117.145], ["M9", 317.504, 122.145], ["M9", 317.504, 127.145],
  ["M9", 324.648, 117.145], ["M9", 324.648, 122.145], ["M9", 324.648, 127.145],
]
sources.VSS = [
  ["M9", 13.932, 42.145], ["M9", 13.932, 47.145], ["M9", 13.932, 52.145],
  ["M9", 21.076, 42.145], ["M9", 21.076, 47.145], ["M9", 21.076, 52.145],
  ["M9", 28.22, 42.145], ["M9", 28.22, 47.145], ["M9", 28.22, 52.145],
  ["M9", 13.932, 92.145], ["M9", 13.932, 97.145], ["M9", 13.932, 102.145],
  ["M9", 21.076, 92.145], ["M9", 21.076, 97.145], ["M9", 21.076, 102.145],
  ["M9", 28.22, 92.145], ["M9", 28.22, 97.145], ["M9", 28.22, 102.145],
  ["M9", 13.932, 142.145], ["M9", 13.932, 147.145], ["M9", 13.932, 152.145],
  ["M9", 21.076, 142.145], ["M9", 21.076, 147.145], ["M9", 21.076, 152.145],
  ["M9", 28.22, 142.145], ["M9", 28.22, 147.145], ["M9", 28.22, 152.145],
  ["M9", 63.932, 42.145], ["M9", 63.932, 47.145], ["M9", 63.932, 52.145],
  ["M9", 71.076, 42.145], ["M9", 71.076, 47.145], ["M9", 71.076, 52.145],
  ["M9", 78.22, 42.145], ["M9", 78.22, 47.145], ["M9", 78.22, 52.145],
  ["M9", 63.932, 92.145], ["M9", 63.932, 97.145], ["M9", 63.932, 102.145],
  ["M9", 71.076, 92.145], ["M9", 71.076, 97.145], ["M9", 71.076, 102.145],
  ["M9", 78.22, 92.145], ["M9", 78.22, 97.145], ["M9", 78.22, 102.145],
  ["M9", 63.932, 142.145], ["M9", 63.932, 147.145], ["M9", 63.932, 152.145],
  ["M9", 71.076, 142.145], ["M9", 71.076, 147.145], ["M9", 71.076, 152.145],
  ["M9", 78.22, 142.145], ["M9", 78.22, 147.145], ["M9", 78.22, 152.145],
  ["M9", 113.932, 42.145], ["M9", 113.932, 47.145], ["M9", 113.932, 52.145],
  ["M9", 121.076, 42.145], ["M9", 121.076, 47.145], ["M9", 121.076, 52.145],
  ["M9", 128.22, 42.145], ["M9", 128.22, 47.145], ["M9", 128.22, 52.145],
  ["M9", 113.932, 92.145], ["M9", 113.932, 97.145], ["M9", 113.932, 102.145],
  ["M9", 121.076, 92.145], ["M9", 121.076, 97.145], ["M9", 121.076, 102.145],
  ["M9", 128.22, 92.145], ["M9", 128.22, 97.145], ["M9", 128.22, 102.145],
  ["M9", 113.932, 142.145], ["M9", 113.932, 147.145], ["M9", 113.932, 152.145],
  ["M9", 121.076, 142.145], ["M9", 121.076, 147.145], ["M9", 121.076, 152.145],
  ["M9", 128.22, 142.145], ["M9", 128.22, 147.145], ["M9", 128.22, 152.145],
  ["M9", 163.932, 42.145], ["M9", 163.932, 47.145], ["M9", 163.932, 52.145],
  ["M9", 171.076, 42.145], ["M9", 171.076, 47.145], ["M9", 171.076, 52.145],
  ["M9", 178.22, 42.145], ["M9", 178.22, 47.145], ["M9", 178.22, 52.145],
  ["M9", 163.932, 92.145], ["M9", 163.932, 97.145], ["M9", 163.932, 102.145],
  ["M9", 171.076, 92.145], ["M9", 171.076, 97.145], ["M9", 171.076, 102.145],
  ["M9", 178.22, 92.145], ["M9", 178.22, 97.145], ["M9", 178.22, 102.145],
  ["M9", 163.932, 142.145], ["M9", 163.932, 147.145], ["M9", 163.932, 152.145],
  ["M9", 171.076, 142.145], ["M9", 171.076, 147.145], ["M9", 171.076, 152.145],
  ["M9", 178.22, 142.145], ["M9", 178.22, 147.145], ["M9", 178.22, 152.145],
  ["M9", 213.932, 42.145], ["M9", 213.932, 47.145], ["M9", 213.932, 52.145],
  ["M9", 221.076, 42.145], ["M9", 221.076, 47.145], ["M9", 221.076, 52.145],
  ["M9", 228.22, 42.145], ["M9", 228.22, 47.145], ["M9", 228.22, 52.145],
  ["M9", 213.932, 92.145], ["M9", 213.932, 97.145], ["M9", 213.932, 102.145],
  ["M9", 221.076, 92.145], ["M9", 221.076, 97.145], ["M9", 221.076, 102.145],
  ["M9", 228.22, 92.145], ["M9", 228.22, 97.145], ["M9", 228.22, 102.145],
  ["M9", 213.932, 142.145], ["M9", 213.932, 147.145], ["M9", 213.932, 152.145],
  ["M9", 221.076, 142.145], ["M9", 221.076, 147.145], ["M9", 221.076, 152.145],
  ["M9", 228.22, 142.145], ["M9", 228.22, 147.145], ["M9", 228.22, 152.145],
  ["M9", 263.932, 42.145], ["M9", 263.932, 47.145], ["M9", 263.932, 52.145],
  ["M9", 271.076, 42.145], ["M9", 271.076, 47.145], ["M9", 271.076, 52.145],
  ["M9", 278.22, 42.145], ["M9", 278.22, 47.145], ["M9", 278.22, 52.145],
  ["M9", 263.932, 92.145], ["M9", 263.932, 97.145], ["M9", 263.932, 102.145],
  ["M9", 271.076, 92.145], ["M9", 271.076, 97.145], ["M9", 271.076, 102.145],
  ["M9", 278.22, 92.145], ["M9", 278.22, 97.145], ["M9", 278.22, 102.145],
  ["M9", 263.932, 142.145], ["M9", 263.932, 147.145], ["M9", 263.932, 152.145],
  ["M9", 271.076, 142.145], ["M9", 271.076, 147.145], ["M9", 271.076, 152.145],
  ["M9", 278.22, 142.145], ["M9", 278.22, 147.145], ["M9", 278.22, 152.145],
  ["M9", 313.932, 42.145], ["M9", 313.932, 47.145], ["M9", 313.932, 52.145],
  ["M9", 321.076, 42.145], ["M9", 321.076, 47.145], ["M9", 321.076, 52.145],
  ["M9", 328.22, 42.145], ["M9", 328.22, 47.145], ["M9", 328.22, 52.145],
  ["M9", 313.932, 92.145], ["M9", 313.932, 97.145], ["M9", 313.932, 102.145],
  ["M9", 321.076, 92.145], ["M9", 321.076, 97.145], ["M9", 321.076, 102.145],
  ["M9", 328.22, 92.145], ["M9", 328.22, 97.145], ["M9", 328.22, 102.145],
  ["M9", 313.932, 142.145], ["M9", 313.932, 147.145], ["M9", 313.932, 152.145],
  ["M9", 321.076, 142.145], ["M9", 321.076, 147.145], ["M9", 321.076, 152.145],
  ["M9", 328.22, 142.145], ["M9", 328.22, 147.145], ["M9", 328.22, 152.145],
]
