# Idle power of the same layout, from the bench's idle run
include = ["signoff/glendive_ihp.limits.toml", "signoff/glendive_ihp.common.toml"]

# Between the idle run's FIGURE lines, after configuration and drain
[power]
workload = "test=idle,hclk_ns=20"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
