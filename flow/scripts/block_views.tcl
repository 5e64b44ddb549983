source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "a timing view is written with one corner loaded, not: $corner"
}

read_db $::env(RESULTS_DIR)/6_final.odb

# the SDC is read without the ports' driving cell, which write_timing_model would count into
# every arc, and with the built tree, against which the port budgets count; the parasitics are
# read first, so that the register chosen as the mean clock arrival is the one sign-off chooses
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::hse_views 1
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
set_propagated_clock [all_clocks]
# read again, as sign-off does: once the SDC has asked for an arrival, a later set_load is not timed
# until the parasitics are read again
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
