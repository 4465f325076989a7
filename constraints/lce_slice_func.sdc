# PORT BUDGETS
#
# The top registers every slice input and output next to the slice edge, and the
# slice registers every port at its own edge, so a path across the boundary is
# one register-to-register path of 740.7 ps less 22 ps of setup uncertainty,
# which leaves 718.7 ps to share. The longest top-level wire to a slice pin is
# about 450 um (the control and counter wires from the south-west corner to
# slice 0). At SS with 5% late derate, a top flop's clock-to-output (57 ps) and
# 450 um of M5 repeated by BUFx12f every 90 to 150 um (about 228 ps) come to
# 285 ps, so inputs get 300 ps outside the slice. On the way out the same wire
# and the top flop's setup (23 ps) come to about 251 ps, so outputs also get
# 300 ps. Either way the slice keeps 418.7 ps for its port buffer, the wire to
# its edge register and that register's clock-to-output or setup. The top side
# of most crossings is shorter, because the crossbar, packer and receive buffer
# registers stand beside the slice they serve. Hold is taken from 0 ps on both
# sides.
set port_budget 300

# CLOCK
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The slice's timing views are written without the driver, so that the top
# counts its own driver once.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so its own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# WEST EDGE: CONTROL, TRANSMIT INPUT, RECEIVE OUTPUT, SCAN
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west_inputs [get_ports {rst_n tx_enable tx_clear rx_clear counter_select* tx_in_valid tx_in_first tx_in_data* tx_in_header* rx_out_credit scan_in*}]
set west_outputs [get_ports {tx_busy rx_busy tx_clearing rx_clearing counter_value* tx_in_credit rx_out_valid rx_out_first rx_out_data* rx_out_header* scan_out*}]
set_input_delay {*}$outside -max $port_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $port_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST EDGE: TRANSMIT OUTPUT, RECEIVE INPUT
set east_inputs [get_ports {tx_out_credit rx_in_valid rx_in_first rx_in_data*}]
set east_outputs [get_ports {tx_out_valid tx_out_first tx_out_words* tx_out_data* rx_in_credit}]
set_input_delay {*}$outside -max $port_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $port_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
