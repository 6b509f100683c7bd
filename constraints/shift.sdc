source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: the scan flops' SE pins are held at 1. The clock gates' test enable is left out of the case
# analysis, because a gate whose SE is held at 1 passes no clock in OpenSTA, so the clocks reach every register
# through the gates as in the functional mode. Before scan insertion there is no scan flop to hold.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
    set_case_analysis 1 $scan_flop_enables
}
# Scan shift: the tester holds test mode high
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10 [concat [all_inputs] [all_outputs]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# CLK: SCAN CHAINS 1 TO 15
set clk_outside [at_mean_arrival clk]
set clk_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set clk_scan_in [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# CLK: SCAN ENABLE
# The tester sets scan_en ahead of the shift, so it meets the clock gates like a data input
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# CLK: DATA PORTS
set clk_inputs [get_ports {desc_valid desc_data[*] re_valid re_tag[*] re_lane0_data[*] re_lane1_data[*] llr_ready}]
set clk_outputs [get_ports {desc_ready re_ready llr_valid llr_tag[*] llr_lane0_data[*] llr_lane1_data[*]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# REG_CLK: SCAN CHAIN 0
set reg_clk_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_clk_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_clk_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[0]}]

# REG_CLK: REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 4000 $cfg_inputs
set_input_delay {*}$reg_clk_outside -min 0 $cfg_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $cfg_outputs
set_output_delay {*}$reg_clk_outside -min 0 $cfg_outputs

# RESETS
# Both resets are asynchronous. Their delay counts from the clock edge at the port, not from the registers.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n is asynchronous to the shift clocks as well. One shift period bounds its paths to the synchronizer and the
# ready gates.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n is bounded like rst_n, to both synchronizers and the cfg_ack gate
set_max_delay $shift_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Either reset may change in any phase of either clock, so neither has a hold relation
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSINGS
set request_sync [get_pins {register_port.request_sync.sync_stage1*/D}]
set acknowledge_sync [get_pins {register_port.acknowledge_sync.sync_stage1*/D}]
# The shift clocks come from separate tester pins, so the request still crosses asynchronously. One shift period
# bounds it.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# The first stage may sample the request in any phase, so there is no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# The acknowledge crosses back, bounded like the request
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# The first stage may sample the acknowledge in any phase, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

set held_request [get_cells {register_port.held_write* register_port.held_word* register_port.held_wdata*}]
set held_read [get_cells {register_port.read_data*}]
# Held request fields cross into clk under the handshake, bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Held request fields change only while clk ignores them, so there is no hold relation
set_false_path -hold -from $held_request -to [get_clocks clk]
# Held read data crosses into reg_clk under the handshake, bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from $held_read -to [get_clocks reg_clk]
# Held read data changes only while reg_clk ignores it, so there is no hold relation
set_false_path -hold -from $held_read -to [get_clocks reg_clk]
