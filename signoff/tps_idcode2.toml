include = "signoff/tps.toml"
name = "tps-idcode2"

# The files are the release's unless -D source=build/tps_idcode2/src
# -D build=build/tps_idcode2 -D final=11_metal is given, as make trial-signoff
# does.

# IDCODE version 2 as a metal-only change of the routed release database
[frozen]
start = "build/tps/10_eco.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# the grid's layers above the signal routing
layers = ["V7", "M8", "V8", "M9"]

# a metal-only change adds, removes, resizes and moves no cell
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
