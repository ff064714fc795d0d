# Glendive combiner macro on ASAP7
include = ["signoff/glendive_asap7.limits.toml", "signoff/glendive_asap7.common.toml"]

[power]
workload = "test=workload"

# Release 1.1 keeps the workload power within 1% of release 1.0's
[[goal]]
figure = "power_mw"
max = 20.82
