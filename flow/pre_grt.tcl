# GLOBAL ROUTING LAYERS
# With the platform's flat 0.25 the global router kept 87% of the wire on M2 and M3 (35% and 34% of their
# capacity, M7 0.1%), and the detailed router's first pass left 38,992 violations, 91% of them on M2 and M3
# (end-of-line keep-out and shorts beside the cells' M1 pins). Less capacity on the two lowest layers sends
# the longer connections up to M4-M7, which are nearly empty. M2 at 0.60 and M3 at 0.50 took a detailed route
# from 30,043 violations after its first pass to 4; on the next RTL the incremental global route after repair
# overflowed at those values, and at 0.50 and 0.40 it did not. Set here, not in the floorplan, so that the
# placer's routability model does not read it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

source $::env(FLOW_DIR)/layer_rc.tcl

# HOLD MARGIN BY CLASS
# The stage's timing repair leaves the scan links within one clock leaf to post_grt.tcl, which repairs them with
# their own margin (flow/hold_class.tcl).
source $::env(FLOW_DIR)/hold_class.tcl
hold_class_exclude

# PORT REGISTERS NEAR THE MEAN
# The late leaves that the tree stage could not mend by sizing take their input higher up the tree here,
# before the stage's timing repair (flow/port_leaves.tcl).
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/port_leaves.tcl
estimate_parasitics -placement
set registers [port_registers 1]
reparent_late_leaves $registers clk $::env(PORT_REGISTER_LEAF_LATE)
foreach line [port_register_summary [port_registers 1]] {
    puts "port registers before global route: $line"
}
