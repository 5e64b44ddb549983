# Routed ECO of the top: clock balance of the port registers, slew, hold and setup repair on the final
# database, each session with one corner loaded (CORNERS holds one name), the SDC read whole
# (::hse_one_corner) with scan_en at 0 as in func mode, on the routed parasitics (6_final.spef).
#
#   ECO_STEP=survey (fast corner): writes eco_fast.txt, the fast corner's clock latency of each
#     register on a port path and their clock's mean, and each endpoint whose hold slack is under
#     ECO_SURVEY_HOLD ps, with its slack.
#   ECO_STEP=repair (slow corner): the changes below, then legal placement of the new and resized
#     cells and routing of their nets; writes 6_1_fill.odb for the flow's final report and GDS.
#     With ECO_DRY_RUN=1 it stops before placement and writes nothing.
#
# Clock balance. A register's clock latency is taken midway between its early and late arrival,
# and the clock's mean over all its registers, as the port budgets of the SDC take them
# (mean_clock_arrival). On the sixth routed top the registers of column 4's collector that its
# ports reach, under the two leaves of the south tap of column 4, arrived 53 to 57 ps before the
# mean of 725.4 ps at SS, against 45.45 ps (5% of the period) for registers on port paths; the tap's
# tree is two levels deep with its leaf buffers 12 to 17 um from their registers. Each leaf net
# with a port register earlier than the mean by more than ECO_PORT_SKEW_PS less ECO_SKEW_MARGIN
# gets a buffer between its driver and its registers, or a short chain of them, chosen so that its
# earliest register reaches that bound and its latest stays inside the same bound after the mean,
# at the slow corner and, scaled by the ratio of the corners' means, at the fast one.
#
# Slew and capacitance are repaired by repair_design with scan_en free (the resizer leaves nets that
# case analysis holds constant alone, and the scan enable nets cross the die). Hold is repaired by
# delay buffers in front of each endpoint under ECO_HOLD_AIM at either corner (see below), setup
# by repair_timing.
#
# Only the new and resized cells move, each with two sites of padding, so that the cells beside
# them keep their pin access (the first version of this stage let them abut, rerouted the nets of
# every cell touching them, 1,754 nets, and its detailed route stopped twice on pins without access
# point, DRT-1231). The nets of the changed cells are routed again globally; in detail, every net
# (ECO_REROUTE, below). When the detailed route stops on a pin without access point (DRT-1231, on
# the fifth run at u_feeder/g_stage[1].data[109] SE), that net's wires are removed as well and the
# route runs again, at most ECO_ROUTE_ATTEMPTS times in all.

source $::env(SCRIPTS_DIR)/load.tcl
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set step $::env(ECO_STEP)
set expected [dict get {survey fast repair slow} $step]
if {$corner ne $expected} {
  error "eco step $step runs with the $expected corner alone, not: $corner"
}
proc ::eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set port_skew [::eco_setting ECO_PORT_SKEW_PS 45.45]
set skew_margin [::eco_setting ECO_SKEW_MARGIN 5.0]
set hold_aim [::eco_setting ECO_HOLD_AIM 5.0]
set survey_hold [::eco_setting ECO_SURVEY_HOLD 40.0]
set route_attempts [::eco_setting ECO_ROUTE_ATTEMPTS 4]
set survey_file $::env(RESULTS_DIR)/eco_fast.txt

read_db $::env(RESULTS_DIR)/6_final.odb
set ::hse_one_corner 1
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/6_final.spef

proc ::eco_figures {when} {
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco, %s corner, %s: %d slew and %d capacitance violations, setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" \
    $::corner $when $slew $cap [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# clock pins of the registers that a data port reaches or that reach an output port
proc ::eco_port_register_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set instances [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  return $instances
}

# {pin_name latency_ps} of the port registers of a clock, and the clock's mean latency in ps
proc ::eco_port_latencies {clock_name} {
  set instances [::eco_port_register_pins]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $all $clock_name] {
    if {[dict exists $instances [get_full_name [$pin instance]]]} {
      set name [get_full_name $pin]
      dict set found $name [sta::time_sta_ui [lindex $corners 1]]
      set ::eco_pin($name) $pin
    }
  }
  return [list $found [mean_clock_arrival $clock_name]]
}

proc ::eco_report_skew {when} {
  lassign [::eco_port_latencies clk] latencies mean
  set low [tcl::mathfunc::min {*}[dict values $latencies]]
  set high [tcl::mathfunc::max {*}[dict values $latencies]]
  puts [format "eco, %s corner, %s: %d port registers of clk from %.1f to %.1f ps, mean of all registers %.1f ps, skew %.1f ps" \
    $::corner $when [dict size $latencies] $low $high $mean [expr {max($mean - $low, $high - $mean)}]]
  return [list $latencies $mean]
}

::eco_figures before
lassign [::eco_report_skew before] latencies mean

if {$step eq "survey"} {
  set channel [open $survey_file w]
  puts $channel "# written by flow/scripts/hse_eco.tcl (ECO_STEP=survey) on 6_final.odb at the fast corner"
  puts $channel [format "mean clk %.2f" $mean]
  dict for {pin latency} $latencies {
    puts $channel [format "latency %s %.2f" $pin $latency]
  }
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $survey_hold] {
    puts $channel [format "hold %s %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  close $channel
  puts "eco survey: [dict size $latencies] port registers and $count endpoints under $survey_hold ps of hold slack written to $survey_file"
  exit 0
}

# ---- repair step, slow corner ----
if {![file exists $survey_file]} {
  error "eco repair needs the fast corner's survey, $survey_file"
}
set fast_latency [dict create]
set fast_hold [dict create]
set fast_mean ""
set channel [open $survey_file]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    mean {set fast_mean [lindex $line 2]}
    latency {dict set fast_latency [lindex $line 1] [lindex $line 2]}
    hold {dict set fast_hold [lindex $line 1] [lindex $line 2]}
    default {error "eco survey line not understood: $line"}
  }
}
close $channel
if {$fast_mean eq "" || [dict size $fast_latency] == 0} {
  error "eco survey $survey_file holds no clock latencies"
}

# the slow corner's hold slack, before any change, of each endpoint that the survey lists
proc ::eco_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] $pin
}
set slow_before [dict create]
dict for {name slack} $fast_hold {
  if {[dict exists $data_pins $name]} {
    dict set slow_before $name [::eco_slack [dict get $data_pins $name] min]
  }
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ---- clock balance of the port registers ----
set bound [expr {$port_skew - $skew_margin}]
set ratio [expr {$fast_mean / $mean}]
set early_nets [dict create]
dict for {pin latency} $latencies {
  if {$latency < $mean - $bound} {
    set net [get_nets -of_objects $::eco_pin($pin)]
    dict set early_nets [get_full_name $net] $net
  }
}
# earliest and latest clock latency of a set of register clock pins, in ps
proc ::eco_span {pins} {
  # brings the timing up to date after an edit, as ::clock_arrival::latencies does
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend values [sta::time_sta_ui [lindex [dict get $corners clk] 1]]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# a buffer between a net's driver and the given loads, at location {x y} in um; insert_buffer
# appends a number to the names that it is given, so the new instance is taken from its result
proc ::eco_insert {master loads location name} {
  set inst [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net]
  return $inst
}
proc ::eco_location {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $pins] / $unit}] [expr {$y / [llength $pins] / $unit}]]
}

set skew_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
dict for {net_name net} $early_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_register_clock]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set location [::eco_location $loads]
  lassign [::eco_span $loads] low high
  set fast_high [tcl::mathfunc::max {*}[lmap pin $loads {
    set name [get_full_name $pin]
    expr {[dict exists $fast_latency $name] ? [dict get $fast_latency $name] : $high * $ratio}}]]
  set chain {}
  set new_low $low
  set new_high $high
  while {$new_low < $mean - $bound && [llength $chain] < 3} {
    set inst [::eco_insert [lindex $skew_buffers 0] $loads $location eco_skew]
    lappend chain $inst
    foreach master $skew_buffers {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      lassign [::eco_span $loads] new_low new_high
      if {$new_low >= $mean - $bound} {
        break
      }
    }
  }
  set fast_new_high [expr {$fast_high + ($new_high - $high) * $ratio}]
  puts [format "eco skew: %s, %d registers from %.1f..%.1f to %.1f..%.1f ps at the slow corner (mean %.1f, bound %.1f), latest about %.1f ps at the fast corner (mean %.1f), by %s" \
    $net_name [llength $loads] $low $high $new_low $new_high $mean $bound $fast_new_high $fast_mean \
    [join [lmap inst $chain {get_property $inst ref_name}] " + "]]
  if {$new_high > $mean + $bound || $fast_new_high > $fast_mean + $bound} {
    utl::warn FLW 752 "eco skew: $net_name now ends beyond the bound after the mean"
  }
}
::eco_report_skew "after clock balance"

# ---- slew and capacitance ----
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15 -verbose
set_case_analysis 0 [get_ports scan_en]

# ---- hold ----
# A global margin at the slow corner cannot stand in for the fast corner: on the sixth run the
# collector registers behind stamp_ready[0] missed hold by up to 4 ps at FF with over 35 ps to spare
# at SS, since their clock arrives late only at FF. Each endpoint under ECO_HOLD_AIM at the slow
# corner, or estimated under it at the fast corner, gets delay buffers in front of its data pin until
# it reaches the aim at both. The fast corner's slack is estimated as the survey's plus the change
# at the slow corner since the start of this session (clock balance, slew repair and the buffers
# added here) times the ratio of the corners' mean clock latencies. A buffer that would leave the
# endpoint's setup slack at the slow corner under ECO_SETUP_GUARD is taken out again.
set setup_guard [::eco_setting ECO_SETUP_GUARD 15.0]
set hold_buffer BUFx2_ASAP7_75t_R
set endpoints [dict create]
set others 0
dict for {name slack} $fast_hold {
  if {![dict exists $data_pins $name]} {
    # output ports and clock gate enables: the threshold ECO and sign-off judge them
    if {$slack < $hold_aim} {
      utl::warn FLW 753 "eco hold: endpoint $name, [format %.1f $slack] ps at the fast corner, is no register data pin, left to the threshold ECO"
    }
    incr others
    continue
  }
  set pin [dict get $data_pins $name]
  set now [::eco_slack $pin min]
  set estimate [expr {$slack + ($now - [dict get $slow_before $name]) * $ratio}]
  if {$estimate < $hold_aim} {
    dict set endpoints $name $pin
  }
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_aim] {
  set name [get_full_name [$path_end pin]]
  if {![dict exists $data_pins $name]} {
    utl::warn FLW 754 "eco hold: endpoint $name is no register data pin, left to the threshold ECO"
    continue
  }
  dict set endpoints $name [dict get $data_pins $name]
}
puts "eco hold: [dict size $endpoints] register endpoints to repair; $others endpoints of the survey are no register data pins"
set hold_buffers 0
dict for {name pin} $endpoints {
  set slow_start [::eco_slack $pin min]
  set fast_estimate ""
  if {[dict exists $fast_hold $name]} {
    set fast_estimate [expr {[dict get $fast_hold $name] + ($slow_start - [dict get $slow_before $name]) * $ratio}]
  }
  set added 0.0
  set count 0
  set note ""
  while {$count < 4} {
    set slow_short [expr {$hold_aim - ($slow_start + $added)}]
    set fast_short [expr {$fast_estimate eq "" ? -1 : $hold_aim - ($fast_estimate + $added * $ratio)}]
    if {$slow_short <= 0 && $fast_short <= 0} {
      break
    }
    set inst [::eco_insert $hold_buffer [list $pin] [::eco_location [list $pin]] eco_hold]
    if {[::eco_slack $pin max] < $setup_guard} {
      # remove_buffers with no instance would strip every buffer
      if {$inst ne ""} {
        remove_buffers $inst
      }
      set note ", stopped by setup"
      break
    }
    set added [expr {[::eco_slack $pin min] - $slow_start}]
    incr count
    incr hold_buffers
  }
  puts [format "eco hold: %s at %.1f ps at the slow corner and about %s ps at the fast, %d buffers adding %.1f ps at the slow corner%s" \
    $name $slow_start [expr {$fast_estimate eq "" ? "-" : [format %.1f $fast_estimate]}] $count $added $note]
}
puts "eco hold: $hold_buffers buffers"

# ---- setup ----
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose} message]} {
  utl::warn FLW 751 "eco setup repair stopped: $message"
}
::eco_figures "after repair, before routing"
::eco_report_skew "after repair, before routing"
if {[::eco_setting ECO_DRY_RUN 0]} {
  puts "eco: ECO_DRY_RUN set, stopped before placement and routing; nothing written"
  exit 0
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed]} {
  set cells {}
  foreach inst $changed {
    lappend cells [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
  set_placement_padding -instances $cells -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

# the nets of the changed cells lose their old wires: a new cell splits a net, and a resized or
# moved cell leaves its pins away from the old wire's ends
proc ::eco_unroute {net} {
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
foreach net [dict values $nets] {
  incr removed [::eco_unroute $net]
}
puts "eco: wires of $removed nets removed for routing again"
global_route -end_incremental

# ECO_REROUTE=all (the default): every signal and clock net is routed again in detail on its global
# route. On the sixth run the route of the changed nets alone (ECO_REROUTE=changed) kept 719
# violations from its fourth iteration to its 64th (M2 spacing 591, M1 spacing 92), which it no
# longer tried to repair: the new and moved cells sit under wires of nets that it does not route
# again. It also stopped once on a pin without access point (DRT-1231).
set reroute [::eco_setting ECO_REROUTE all]
if {$reroute eq "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr removed [::eco_unroute $net]
    }
  }
  puts "eco: wires of all $removed routed signal and clock nets removed; detailed route of the whole top"
} elseif {$reroute ne "changed"} {
  error "ECO_REROUTE is all or changed, not: $reroute"
}

# the flow's own arguments of detailed_route (scripts/detail_route.tcl)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
proc ::eco_detailed_route {route_args attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt >= $attempts} {
      error "eco detailed route failed on attempt $attempt: $message"
    }
    foreach {- name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $name, which is not in the database"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      ::eco_unroute $net
      puts "eco: route attempt $attempt stopped at $name without access point; wires of [$net getName] removed"
    }
  }
}
::eco_detailed_route $route_args $route_attempts

# antenna repair after the route, as the flow's detailed route stage does it
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]
    && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  set round 0
  while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    ::eco_detailed_route $route_args $route_attempts
    incr round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the top has unrouted nets after the detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source $::env(HSE_SCRIPTS_DIR)/hse_unique_names.tcl
::hse_unique_net_names
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
