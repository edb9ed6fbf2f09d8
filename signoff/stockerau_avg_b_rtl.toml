include = "signoff/stockerau_avg.limits.toml"
design = "build/stepb/$step/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# stepping B's patched RTL and bench (make stepb-rtl); -D step=phase_clear
# names the copy with the first patch alone
[vars]
step = "saturation_flag"

[[macro]]
name = "fakeram_256x128"
model = ["build/stepb/$step/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/stepb/$step/tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"
