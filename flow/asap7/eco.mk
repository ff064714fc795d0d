# Functional ECO of release 1.2 on ASAP7

# The Liberty sets no fanout limit, so a new register joins the clock leaf and scan enable net of its nearest
# neighbour under the same clock gate
export ECO_LEAF_FANOUT =

# The incremental route reruns the router's passes over the whole block, the longest step of the ECO
export ROUTE_THREADS = 9
