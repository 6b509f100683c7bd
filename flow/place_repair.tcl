# SETUP REPAIR
# Setup is repaired against the slow corner, which binds every setup path here. Hold waits for the clock tree.
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(PLACE_REPAIR_ITERATIONS) \
    -verbose
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
# Buffers from placement and repair come without supply connections until the rules are applied again.
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
