# Glendive combiner macro on IHP SG13G2, release 1.2: the frame count ECO on release 1.1's layout
include = ["signoff/glendive_ihp.limits.toml", "signoff/glendive_ihp_eco.common.toml",
  "signoff/glendive_ihp_eco.frozen.toml"]

[power]
workload = "test=workload,hclk_ns=20"

# Release 1.2 keeps the workload power within 1% of release 1.1's 66.17 mW
[[goal]]
figure = "power_mw"
min = 65.51
max = 66.83

# The ECO's own bounds, set from the patch's netlist step before the first layout was built: 1703 cells added
# (1687 cone cells and the new registers) and 1132 removed, 2967 nets new or with changed pins.
# Repair may add a tenth to the cells and the router a seventh to the nets.
[[goal]]
figure = "cells_added"
max = 1870

[[goal]]
figure = "cells_removed"
max = 1155

[[goal]]
figure = "nets_rerouted"
max = 3400

# Faults planted in the frame count of the patched sources, each of which the bench must find
[[fault]]
patch = "tests/cases/bad/eco/frame_count_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bad/eco/frame_count_saturate.patch"
fails = "bench"
