include = ["signoff/stockerau_avg.limits.toml", "signoff/stockerau_avg.common.toml"]
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

# the layout after the timing ECO; -D variant=base judges the routed layout
# before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/stockerau_avg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/stockerau_avg/$variant/6_final.odb"
gds = "build/flow/results/asap7/stockerau_avg/$variant/6_final.gds"
