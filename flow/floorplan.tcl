source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/floorplan_$design.tcl
source flow/scan_swap.tcl
source flow/pdn_$design.tcl
source flow/pins_$design.tcl

write_db $::env(STAGE_DIR)/$design.odb
