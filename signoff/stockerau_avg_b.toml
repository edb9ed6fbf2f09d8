include = ["signoff/stockerau_avg.limits.toml", "signoff/stockerau_avg.common.toml"]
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
