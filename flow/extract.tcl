# EXTRACTION
# EXTRACT_ODB names the routed database and EXTRACT_SPEF the parasitics file written of it. OpenRCX drops the
# router's patch shapes from the wires it reads (246,132 on the fourth route), so this session writes only the
# SPEF and never the database.
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
