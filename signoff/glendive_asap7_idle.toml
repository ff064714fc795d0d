# Idle power of the same layout, from the bench's idle run
include = ["signoff/glendive_asap7.limits.toml", "signoff/glendive_asap7.common.toml"]

# Between the idle run's FIGURE lines, after configuration and drain
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# Release 1.1's idle target. make signoff adds the ratio against the whole run's workload power as a further goal.
[[goal]]
figure = "power_mw"
max = 2.280
