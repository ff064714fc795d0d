# Glendive combiner macro on ASAP7, release 1.2: the frame count ECO on release 1.1's layout
include = ["signoff/glendive_asap7.limits.toml", "signoff/glendive_asap7_eco.common.toml",
  "signoff/glendive_asap7_eco.frozen.toml"]

[power]
workload = "test=workload"

# Release 1.2 keeps the workload power within 1% of release 1.1's 19.60 mW
[[goal]]
figure = "power_mw"
min = 19.40
max = 19.80

# The ECO's own bounds, set from the patch's netlist step before the first layout was built: 5030 cells added
# (5013 cone cells and the new registers) and 3308 removed, 7973 nets new or with changed pins.
# Repair may add a tenth to the cells and the router a seventh to the nets.
[[goal]]
figure = "cells_added"
max = 5530

[[goal]]
figure = "cells_removed"
max = 3375

[[goal]]
figure = "nets_rerouted"
max = 9170

# Faults planted in the frame count of the patched sources, each of which the bench must find
[[fault]]
patch = "tests/cases/bad/eco/frame_count_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bad/eco/frame_count_saturate.patch"
fails = "bench"
