# One level's constraints in one mode at one corner, read on its final layout and written back by
# the timer (write_sdc), in a session of one corner as sign-off times it: the hand-off SDC, and both
# sides of its check.
#   HANDOFF_SIGNED  the committed SDC of the mode, read as sign-off reads it: without HSE_FLOW_SDC,
#                   ::hse_views or ::hse_one_corner, with the built tree and the final parasitics
#   HANDOFF_READ    instead, an SDC already written (a hand-off file), read back as it stands
#   HANDOFF_OUT     the file to write
#   HANDOFF_DB, HANDOFF_SPEF  the layout and its parasitics (default: the flow's final results);
#                   HANDOFF_SPEF=none reads none, for a trial on a database before routing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "a hand-off SDC is written with one corner loaded, not: $corner"
}
set db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
foreach file [list $db {*}[expr {$spef eq "none" ? {} : $spef}]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_db $db
if {$spef ne "none"} {
  read_spef $spef
}

# the flow's settings must not reach the constraints of a delivered block
unset -nocomplain ::env(HSE_FLOW_SDC)
unset -nocomplain ::hse_views ::hse_one_corner
if {[info exists ::env(HANDOFF_SIGNED)] == [info exists ::env(HANDOFF_READ)]} {
  error "set one of HANDOFF_SIGNED and HANDOFF_READ"
}
if {[info exists ::env(HANDOFF_SIGNED)]} {
  # the port budgets count from the mean arrival of the built tree, on these parasitics
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SIGNED)
  set_propagated_clock [all_clocks]
  set source $::env(HANDOFF_SIGNED)
} else {
  read_sdc $::env(HANDOFF_READ)
  set source $::env(HANDOFF_READ)
}
if {![llength [all_clocks]]} {
  error "$source defines no clock"
}

set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out.body
set channel [open $out.body]
set body [read $channel]
close $channel
file delete $out.body
set channel [open $out w]
if {[info exists ::env(HANDOFF_SIGNED)]} {
  lassign [split [file rootname [file tail $source]] .] level mode
  puts $channel "# $level, $mode mode, $corner corner: constraints/[file tail $source] read on the final layout"
  puts $channel "# and its parasitics, with the clocks propagated, and written by write_sdc"
  puts $channel "# (flow/scripts/handoff_sdc.tcl). The reason for each exception is given in that file."
}
puts -nonewline $channel $body
close $channel
puts "wrote $out from $source, corner $corner"
