# Parasitics of the routed database, in a session of their own because extraction drops the router's
# patches from the database it runs on
source flow/load.tcl
read_stage route
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $build/route.spef
