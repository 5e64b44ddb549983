# One level's constraints in one mode at one corner, as sign-off read them: the hand-off SDC, or the
# read-back side of its check. The session takes its inputs from sign-off's timing script of that
# mode and corner (HANDOFF_RUN/sta.tcl): the Liberty files, the final layout, the extracted
# parasitics, the mode's committed SDC files, the variables it sets and the project's root. It
# loads them in sign-off's order (parasitics, the arrival helper with the tree built, the SDC, the
# clocks propagated), so that each port delay refers to the register that sign-off's session
# chooses as the mean clock arrival. Neither HSE_FLOW_SDC nor any of the flow's variables is set.
#   HANDOFF_RUN    sign-off's folder timing/MODE/CORNER of the level
#   HANDOFF_OUT    the file to write
#   HANDOFF_READ   optional: an SDC to read instead of the committed one (a hand-off file, or the
#                  flow's own), written back in sign-off's units (ns, fF, kohm) for the comparison
#                  with sign-off's effective.sdc
set run $::env(HANDOFF_RUN)
set script $run/sta.tcl
if {![file readable $script]} {
  error "no sign-off timing script $script: run sign-off of this level first"
}
set channel [open $script]
set text [read $channel]
close $channel
# each value is one Tcl word: a quoted string or a [list ...] command
foreach name {libs odb spef sdc vars root helper} {
  if {![regexp -line "^set ::so::$name (.*)$" $text -> value]} {
    error "$script sets no ::so::$name"
  }
  eval [list set inputs($name)] $value
}
foreach file [concat $inputs(libs) [list $inputs(odb)] [expr {$inputs(spef) eq "" ? {} : [list $inputs(spef)]}] $inputs(sdc)] {
  if {![file readable $file]} {
    error "cannot read $file, named by $script"
  }
}
if {$inputs(spef) eq ""} {
  error "$script reads no parasitics"
}

unset -nocomplain ::env(HSE_FLOW_SDC) ::hse_views ::hse_one_corner
suppress_message STA 1212
foreach lib $inputs(libs) {
  read_liberty $lib
}
read_db $inputs(odb)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $inputs(spef)
source $inputs(helper)
set ::clock_tree_built 1
dict for {name value} $inputs(vars) {
  set ::$name $value
  set ::env($name) $value
}

set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
cd $inputs(root)
if {[info exists ::env(HANDOFF_READ)]} {
  set source $::env(HANDOFF_READ)
  if {![file readable $source]} {
    error "cannot read $source"
  }
  read_sdc $source
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set header {}
} else {
  foreach file $inputs(sdc) {
    uplevel #0 [list source $file]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set source [join $inputs(sdc) ", "]
  set files [join [lmap file $inputs(sdc) {string map [list $inputs(root)/ {}] $file}] ", "]
  set header [list \
    "[[ord::get_db_block] getName], mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER) ($::env(SIGNOFF_ROLE)):" \
    "$files as sign-off read it, on the final layout and its extracted parasitics," \
    "with the clocks propagated, written by write_sdc (flow/scripts/handoff_sdc.tcl)." \
    "The reason for each exception is given in that file."]
}
if {![llength [all_clocks]]} {
  error "$source defines no clock"
}
write_sdc -no_timestamp -digits 6 $out.body
set channel [open $out.body]
set body [read $channel]
close $channel
file delete $out.body
set channel [open $out w]
foreach line $header {
  puts $channel "# $line"
}
puts -nonewline $channel $body
close $channel
puts "wrote $out from $source"
