include = "signoff/pyrenees_tcon.common.toml"
design = "build/pyrenees_tcon_1p2/src/designs/pyrenees_tcon.json"

# release 1.2: release 1.1's routed top with a functional change made on the metal and via layers alone
[files]
synth = "build/pyrenees_tcon_1p2/results/1_2_yosys.v"
def = "build/pyrenees_tcon_1p2/results/8_metal_eco.def"
gds = "build/pyrenees_tcon_1p2/results/8_metal_eco.gds"

[frozen]
start = "build/pyrenees_tcon/results/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Via3"]
reason = "the change is made on Metal1 to Metal3 and Via1 and Via2 alone, so that the base layers and every other mask of release 1.1 are used again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
