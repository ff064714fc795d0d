# Idle power of the release 1.2 layout, from the bench's idle run
include = ["signoff/glendive_asap7.limits.toml", "signoff/glendive_asap7_eco.common.toml"]

# Between the idle run's FIGURE lines, after configuration and drain
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# At most 2% above release 1.1's 1.211 mW. make signoff adds the ratio against the whole run's workload power.
[[goal]]
figure = "power_mw"
max = 1.235
