# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Functional mode holds scan off and uses the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK DOMAIN CROSSINGS
# The register port's request and acknowledge pass two-stage synchronizers.
# Address, direction and write data are registered on cfg_clk at the edge that
# raises the request and kept, through a cfg_clk reset too, until the next
# request. The clk side takes these copies at least two clk periods after the
# request reaches its first synchronizer stage, so the paths into clk are
# bounded by one clk period. Read data and error are held in clk and wait two
# cfg_clk periods for the synchronized acknowledge, so the paths back are
# bounded by one cfg_clk period. Neither direction has a hold relation.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# RESETS
# Both resets are asynchronous pins taken through two-stage synchronizers on
# both edges, so each only needs a bound to its first stage within a period of
# its own clock.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MESH PORTS
set mesh_inputs [get_ports {mesh_tx_valid* mesh_tx_data* mesh_tx_header* mesh_rx_credit*}]
set mesh_outputs [get_ports {mesh_tx_credit* mesh_rx_valid* mesh_rx_data* mesh_rx_header*}]
set_input_delay {*}$outside -max 330 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 330 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# LINK PORTS
set link_inputs [get_ports {link_tx_ready link_rx_valid link_rx_data* link_rx_start* link_rx_flush}]
set link_outputs [get_ports {link_tx_valid link_tx_data* link_tx_start* link_tx_flush link_rx_ready}]
set_input_delay {*}$outside -max 300 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 300 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# THROUGH CHANNEL
set_input_delay {*}$outside -max 370 [get_ports chan_in*]
set_input_delay {*}$outside -min 0 [get_ports chan_in*]
set_output_delay {*}$outside -max 370 [get_ports chan_out*]
set_output_delay {*}$outside -min 0 [get_ports chan_out*]

# REGISTER PORT
set outside_cfg [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata*}]
set_input_delay {*}$outside_cfg -max 2200 $reg_inputs
set_input_delay {*}$outside_cfg -min 0 $reg_inputs
set_output_delay {*}$outside_cfg -max 2200 $reg_outputs
set_output_delay {*}$outside_cfg -min 0 $reg_outputs

# SCAN PORTS
# Here scan_en holds every scan multiplexer on its data input, so nothing that
# the scan pins carry is sampled. Each pin still gets a nominal 100 ps outside
# the die, on the clock of its chain, so that every port is timed and the chain
# wires between the south-west corner and the farthest slice stay within a
# cycle.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 100 [get_ports $clk_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$outside -max 100 [get_ports $clk_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$outside_cfg -max 100 [get_ports {scan_in[35]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$outside_cfg -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[35]}]
