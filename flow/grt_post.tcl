# GLOBAL-ROUTE PARASITICS
# The parasitics that timing repair used at global route are written beside the database,
# so that scripts/check_clock_tree can judge the tree on them before detailed routing.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
