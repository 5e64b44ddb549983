source $::env(HSE_SCRIPTS_DIR)/hse_release_fences.tcl
source $::env(HSE_SCRIPTS_DIR)/hse_scan_stitch.tcl
source $::env(HSE_SCRIPTS_DIR)/hse_scan_enable_tree.tcl

# a net and an instance of one name cannot stand in the Verilog netlist
source $::env(HSE_SCRIPTS_DIR)/hse_unique_names.tcl
::hse_unique_net_names
