export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = sapodilla_eq
export DESIGN_NICKNAME = sapodilla_eq
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/rtl/eq_pkg.sv $(filter-out %/eq_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_REPORT_METRICS = 1

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1017
export SYNTH_MEMORY_MAX_BITS = 32768

# FLOORPLAN
# 52% of 16,669.5 um2 of synthesized cells and 7,744.7 um2 of macros, on a 2:1 core of whole rows and sites
export DIE_AREA = 0 0 310.500 157.410
export CORE_AREA = 2.160 2.160 308.340 155.250
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export REMOVE_ABC_BUFFERS = 1
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_ORDER_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export PLACE_REPAIR_ITERATIONS = 2000
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters of at most 25 um, half the builder's own choice, so that no leaf net trails across the LLR FIFO
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Each SRAM's clock leads the leaf of its nearest free register by SRAM_CLOCK_LEAD ps at the slow corner, so
# that its writers meet its 50 ps input hold with their own clock-to-output delay (flow/post_cts.tcl). Its leaf
# buffer is driven from the register tree through repeaters at most SRAM_CLOCK_REPEATER_SPACING um apart,
# each stage taken as SRAM_CLOCK_STAGE_DELAY ps when the source is chosen (37 to 43 ps per 50 um stage of BUFx12
# at SS in a tree-stage trial on the seventh route's placement).
export SRAM_CLOCK_LEAD = 100
export SRAM_CLOCK_REPEATER_SPACING = 50
export SRAM_CLOCK_STAGE_DELAY = 40
# Port registers are held within PORT_REGISTER_WINDOW ps of their mean clock arrival at the slow corner where
# upsizing their leaf's buffers or a free leaf within PORT_REGISTER_LEAF_WINDOW ps of the mean and
# PORT_REGISTER_LEAF_REACH um can do it (flow/port_leaves.tcl). Sign-off allows 50.85 ps at every corner, and the
# eleventh route's routed arrivals lay up to 17 ps from those of its tree stage.
export PORT_REGISTER_WINDOW = 15
export PORT_REGISTER_LEAF_WINDOW = 6
export PORT_REGISTER_LEAF_REACH = 40
# A free leaf with a port register more than PORT_REGISTER_LEAF_LATE ps late after that takes its input higher up
# its tree before global routing (flow/pre_grt.tcl).
export PORT_REGISTER_LEAF_LATE = 30
# Scan links within one clock leaf: routed hold lay at most 9.6 ps below its estimate (flow/hold_class.tcl).
# Read by the tree stage and global route, so global route's hash takes this section too.
export HOLD_SLACK_MARGIN_SAME_LEAF = 10
# SRAM inputs: on the eighth route their writers' gated clocks arrived up to 28 ps earlier on routed wires than
# estimated, and the worst loss from global route to routed hold was 27.1 ps (runs/power_recovery.rst).
export HOLD_SLACK_MARGIN_SRAM = 30

# SLEW REPAIR
# Read by the slew stage alone (flow/slew_repair.tcl). A net with a pin within SLEW_ECO_MARGIN percent of its slew
# limit on the extracted routed wires has its loads split among new SLEW_ECO_BUFFER cells, at most
# SLEW_ECO_MAX_LOADS loads each.
export SLEW_ECO_MARGIN = 3
export SLEW_ECO_MAX_LOADS = 12
export SLEW_ECO_BUFFER = BUFx4f_ASAP7_75t_R

# DETAILED ROUTING
# The router writes its database only when it ends. Seven passes took the last route to about twenty
# violations, after which passes of half an hour each removed one or two; what is left goes to the ECO stage.
# Only the route stage reads this section; it stands before the global routing section, which ends the file.
export DETAILED_ROUTE_END_ITERATION = 7
# The rails' V1 arrays leave the database while the router runs (runs/route_memory.rst): they are 3.9 of the
# router's 8.3 million fixed shapes, and every finished worker keeps a model of the shapes around it.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rail_vias_out.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rail_vias_in.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# On the sixth route's global-route database the repair after setup repair took 1 net at 0%, 7 nets (14 buffers)
# at 5% and 13 nets (26 buffers) at 10%; at 10% the estimated fast-corner hold fell from +12.9 to -12.0 ps.
export SLEW_REPAIR_MARGIN = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
