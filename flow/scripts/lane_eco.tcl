# Slew repair of the routed lane, as an ECO on its final database.
#
# The flow's repair leaves one net of the depth plane over Liberty's 320 ps slew limit after routing
# (runs/lane-routing.rst). This stage resizes the drivers of such nets on the routed parasitics, lets
# only the resized cells move, reroutes the nets that they and the cells touching them connect, and
# writes 6_1_fill.odb, from which the flow's final report and GDS are made again. A first version
# that inserted buffers by repair_design and rerouted every net within 2 um of them (695 nets) left
# 569 routing violations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_slew_before.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every instance as it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: no slew or capacitance violation, the database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# each driver of a net over the slew limit is swapped for the next larger cell of its
# family and Vt (INVx1 to INVx2 and so on) until the net meets the limit with 20% to spare, on the
# routed parasitics; no buffer is added, so no net is split
proc ::eco_family {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base size vt]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells */${base}x*_$vt] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}x(\[0-9\]+)f?_$vt\$" $name -> strength]} {
      lappend sizes [list $strength $name]
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}
set limit [expr {0.8 * 320.0}]
set changed {}
set drivers [dict create]
foreach net [get_nets -hierarchical *] {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $limit} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [list [get_full_name $net] $worst]
    }
  }
}
puts "eco: [dict size $drivers] drivers of nets over [format %.0f $limit] ps"
dict for {name entry} $drivers {
  lassign $entry net_name worst
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set family [::eco_family $master]
  set current [lsearch -index 1 $family $master]
  if {$current < 0} {
    puts "eco: $name ($master) has no larger cell of its family, left as it is"
    continue
  }
  foreach entry [lrange $family [expr {$current + 1}] end] {
    replace_cell $name [lindex $entry 1]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $limit} {
      break
    }
  }
  puts [format "eco: %s %s -> %s, worst slew on %s %.0f ps" $name $master [[$inst getMaster] getName] $net_name $worst]
  lappend changed $inst
}
if {![llength $changed]} {
  error "eco: no driver could be resized"
}

remove_fillers
global_route -start_incremental

# every other cell is locked, so that legalization moves only the resized ones
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# nets to route again: those of the resized cells and of every cell that touches one, since a
# new neighbour can take a routed pin's only access point (DRT-1231)
proc ::eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
set margin 0
set reroute [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    foreach net [::eco_signal_nets $other] {
      dict set reroute [$net getName] $net
    }
  }
}
proc ::eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "eco: wires of [::eco_destroy_wires [dict values $reroute]] nets removed for routing again"
global_route -end_incremental

# a pin that still has no access point names its net in the log: that net's wire goes as well, and
# the router runs again
set log_file $::env(LOG_DIR)/6_eco.log
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$round == 4} {
    error "eco detailed route failed four times: $message"
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    # the log names the instance as the database does, brackets escaped
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "eco detailed route failed without a pin to free: $message"
  }
  puts "eco: round $round, wires of [::eco_destroy_wires $nets] nets without access removed"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
