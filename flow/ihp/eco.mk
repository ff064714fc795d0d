# Functional ECO of release 1.2 on IHP SG13G2

# A new register joins a clock leaf and a scan enable net that drive fewer than eight loads, the Liberty's limit
export ECO_LEAF_FANOUT = 8

# The incremental route runs beside the ASAP7 level's
export ROUTE_THREADS = 6
