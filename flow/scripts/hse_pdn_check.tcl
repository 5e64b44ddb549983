# every supply shape and macro supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
source $::env(HSE_SCRIPTS_DIR)/check_sram_access.tcl
