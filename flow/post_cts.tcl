# Port budgets count from the mean clock arrival, which exists only once the tree is built.
# Read the constraints again before timing repair (SDC_FILE is no longer set here).
set ::clock_tree_built 1
read_sdc $::env(WDB_ROOT)/flow/wdb_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
