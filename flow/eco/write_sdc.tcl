# Constraints of the ECO revision on the base layout, written for the ECO's later stages
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_BASE)
# The reference pins of the port budgets are taken on the base's extracted wires
read_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_BASE)].spef
set ::clock_tree_built 1
read_sdc $::env(WDB_ROOT)/flow/eco/wdb_eco_flow.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
