# Idle power of the release 1.2 layout, from the bench's idle run
include = ["signoff/glendive_ihp.limits.toml", "signoff/glendive_ihp_eco.common.toml"]

# Between the idle run's FIGURE lines, after configuration and drain
[power]
workload = "test=idle,hclk_ns=20"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# At most 2% above release 1.1's 5.19 mW. make signoff adds the ratio against the whole run's workload power.
[[goal]]
figure = "power_mw"
max = 5.29
