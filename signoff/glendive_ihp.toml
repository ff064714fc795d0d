# Glendive combiner macro on IHP SG13G2
include = ["signoff/glendive_ihp.limits.toml", "signoff/glendive_ihp.common.toml"]

[power]
workload = "test=workload,hclk_ns=20"
