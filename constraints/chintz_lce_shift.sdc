# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Shift mode bypasses the reset synchronizers and leaves scan_en free.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK DOMAIN CROSSINGS
# No chain crosses between the clocks, which stay asynchronous in test. Capture
# paths between them are bounded by one shift period and have no hold relation.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# CLK PORTS
# Every port gets the tester's 2.2 ns. The resets drive their domains directly
# through the bypass.
set clk_inputs [get_ports {rst_n mesh_tx_valid* mesh_tx_data* mesh_tx_header* mesh_rx_credit* link_tx_ready link_rx_valid link_rx_data* link_rx_start* link_rx_flush chan_in*}]
set clk_outputs [get_ports {mesh_tx_credit* mesh_rx_valid* mesh_rx_data* mesh_rx_header* link_tx_valid link_tx_data* link_tx_start* link_tx_flush link_rx_ready chan_out*}]
set_input_delay {*}$outside -max 2200 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2200 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {cfg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set cfg_outputs [get_ports {reg_ack reg_error reg_rdata*}]
set_input_delay {*}$outside_cfg -max 2200 $cfg_inputs
set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
set_output_delay {*}$outside_cfg -max 2200 $cfg_outputs
set_output_delay {*}$outside_cfg -min 0 $cfg_outputs

# SCAN PORTS
# Chains 0 to 34 shift on clk and chain 35 on cfg_clk. The shift enable reaches
# flops of both clocks.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 2200 [get_ports $clk_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$outside -max 2200 [get_ports $clk_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$outside_cfg -max 2200 [get_ports {scan_in[35]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$outside_cfg -max 2200 [get_ports {scan_out[35]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[35]}]
set_input_delay {*}$outside -max 2200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside_cfg -max 2200 -add_delay [get_ports scan_en]
set_input_delay {*}$outside_cfg -min 0 -add_delay [get_ports scan_en]
