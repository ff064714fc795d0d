# Glendive combiner macro on IHP SG13G2
include = ["signoff/glendive_ihp.limits.toml", "signoff/glendive_ihp.common.toml"]

[power]
workload = "test=workload,hclk_ns=20"

# Release 1.1 keeps the workload power within 1% of release 1.0's
[[goal]]
figure = "power_mw"
max = 71.33
