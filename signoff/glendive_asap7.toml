# Glendive combiner macro on ASAP7
include = ["signoff/glendive_asap7.limits.toml", "signoff/glendive_asap7.common.toml"]

[power]
workload = "test=workload"
