source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# EXTRACTION
# OpenRCX drops the router's patch shapes from the wires it reads (246,132 on the fourth route), so this session
# writes only the SPEF and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
