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
#   ECO_SURVEY_NAME names the survey file (eco_fast.txt unless set).
#
# The stage runs three times (make hse-eco, make hse-eco-sizing, make hse-eco-split). The second
# round, on the first round's routed result, sets ECO_SIZING_ONLY=1: slew and setup are then repaired
# only by moves that keep every net and so its routed parasitics (sizing, threshold and pin swaps);
# hold buffers, clock balance and clock slew sizing work as in the first round, with its own bounds
# (hse.mk). The third round, on the second round's result, has the second round's settings and
# ECO_SPLIT_CROSSINGS=1: a net that sizing leaves over the slew aim and that crosses a lane from one
# band to the other gets a buffer in its loads' band (see "Lane crossings" below).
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
# ECO_PORT_SKEW_PS is the plan's 30 ps for every top port register (Kimono-HSE architecture,
# clocks; design review R6), inside sign-off's 45.45 ps; with 45.45 ps the seventh run left 531
# port registers more than 30 ps from the mean.
#
# Late branches. Port registers later than the mean by more than that bound at the fast corner
# (on the seventh run sign-off found the collector of column 0, behind its clock gate, 46.1 ps after
# the mean of 463.6 ps at FF against 45.45 ps, while it passed at SS) are brought forward in the
# survey, where the fast corner is loaded: above each such register the clock path is walked up to
# the nearest of the delay buffers that clock tree synthesis put in for latency balance
# (clk_delay_*), and the cell that this buffer drives is moved onto the buffer's input, over as few
# buffers of the chain as bring the branch's latest port register inside the bound without taking
# its earliest out of it; a buffer left without load is removed. The survey lists these moves and
# the repair step makes them again before anything else, at the slow corner, where the clock balance
# below catches any leaf that they leave early. (A trial that sized those delay buffers up instead,
# BUFx2 to BUFx12f, moved the branch 12 ps at SS and 2 ps at FF.) The moved pins keep the routed
# parasitics of their new net without a wire of their own until the route.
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
set port_skew [::eco_setting ECO_PORT_SKEW_PS 30.0]
set skew_margin [::eco_setting ECO_SKEW_MARGIN 5.0]
set hold_aim [::eco_setting ECO_HOLD_AIM 5.0]
set survey_hold [::eco_setting ECO_SURVEY_HOLD 40.0]
set route_attempts [::eco_setting ECO_ROUTE_ATTEMPTS 4]
set survey_file $::env(RESULTS_DIR)/[::eco_setting ECO_SURVEY_NAME eco_fast.txt]

read_db $::env(RESULTS_DIR)/6_final.odb
# the routed parasitics come before the SDC, so that the register that its port budgets take as the
# mean clock arrival (at_mean_arrival) is chosen on them, as sign-off chooses it (hse_vt_eco.tcl)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::hse_one_corner 1
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# read again, as sign-off does: once the SDC has asked for an arrival, a later set_load is not timed
# until the parasitics are read again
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

# ---- clock paths and late branches ----
set bound [expr {$port_skew - $skew_margin}]

# the clock input of a cell on a clock path: a clock gate's CLK, a buffer's or inverter's only input
proc ::eco_clock_input {inst} {
  set inputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  if {[string match ICG* [get_property $inst ref_name]]} {
    foreach pin $inputs {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        return $pin
      }
    }
    return ""
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}
proc ::eco_net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [$pin instance]
    }
  }
  return ""
}
proc ::eco_load_count {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      incr count
    }
  }
  return [expr {$count + [llength [get_ports -quiet -of_objects $net]]}]
}
# the clock path above a pin, from the pin up: {load_pin driving_instance} at each net
proc ::eco_clock_path {pin} {
  set path {}
  for {set i 0} {$i < 40 && $pin ne ""} {incr i} {
    set inst [::eco_net_driver [get_nets -of_objects $pin]]
    if {$inst eq ""} {
      break
    }
    lappend path [list $pin $inst]
    set pin [::eco_clock_input $inst]
  }
  return $path
}
proc ::eco_is_delay {inst} {
  return [string match clk_delay_* [get_full_name $inst]]
}
proc ::eco_mid_arrival {pin} {
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [lindex [dict get $corners clk] 1]]
}
# the lane's clock insertion at a corner, midway between the clock tree paths of its timing view
proc ::eco_lane_insertion {corner} {
  set file $::env(LANE_VIEWS)/hse_lane_$corner.lib
  set channel [open $file]
  set view [read $channel]
  close $channel
  set start [string first {pin("clk")} $view]
  set clock_pin [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
  set pattern {_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
  if {![regexp {time_unit\s*:\s*"1ps"} $view] || $start < 0
      || ![regexp min$pattern $clock_pin -> early] || ![regexp max$pattern $clock_pin -> late]} {
    error "eco: the lane view $file gives no clock tree path at clk in ps"
  }
  return [expr {($early + $late) / 2.0}]
}
# each lane's mean register arrival, its clk pin's arrival plus the view's insertion, less the
# top's mean: {clk_pin offset_ps}
proc ::eco_lane_offset {pin insertion mean} {
  sta::worst_slack_cmd max
  return [expr {[::eco_mid_arrival $pin] + $insertion - $mean}]
}
proc ::eco_lane_offsets {corner mean} {
  set insertion [::eco_lane_insertion $corner]
  set found {}
  foreach lane [get_cells -quiet -filter "ref_name == hse_lane" *] {
    set pin [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
    lappend found [list $pin [::eco_lane_offset $pin $insertion $mean]]
  }
  if {[llength $found] == 0} {
    error "eco: no hse_lane instance found"
  }
  return $found
}
proc ::eco_find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pin] != 1} {
    error "eco: pin $name is not in the design"
  }
  return $pin
}
# moves a pin that a delay buffer drives onto the input of the count-th delay buffer above it, then
# removes every delay buffer of that chain left without load; returns the removed buffers' names
proc ::eco_skip_delays {pin count} {
  set net [get_nets -of_objects $pin]
  set target $net
  for {set i 0} {$i < $count} {incr i} {
    set inst [::eco_net_driver $target]
    if {$inst eq "" || ![::eco_is_delay $inst]} {
      error "eco: [get_full_name $pin] has no delay buffer [expr {$i + 1}] above it"
    }
    set target [get_nets -of_objects [::eco_clock_input $inst]]
  }
  disconnect_pin $net $pin
  connect_pin $target $pin
  set removed {}
  while {[::eco_load_count $net] == 0} {
    set inst [::eco_net_driver $net]
    if {$inst eq "" || ![::eco_is_delay $inst]} {
      break
    }
    set above [get_nets -of_objects [::eco_clock_input $inst]]
    lappend removed [get_full_name $inst]
    delete_instance $inst
    delete_net $net
    set net $above
  }
  return $removed
}

if {$step eq "repair"} {
  # the survey: the fast corner's latencies, hold endpoints and the moves of late branches
  if {![file exists $survey_file]} {
    error "eco repair needs the fast corner's survey, $survey_file"
  }
  set fast_latency [dict create]
  set fast_hold [dict create]
  set fast_mean ""
  set fast_lane [dict create]
  set skips {}
  set channel [open $survey_file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      mean {set fast_mean [lindex $line 2]}
      latency {dict set fast_latency [lindex $line 1] [lindex $line 2]}
      hold {dict set fast_hold [lindex $line 1] [lindex $line 2]}
      skip {lappend skips [lrange $line 1 2]}
      lane {dict set fast_lane [lindex $line 1] [lindex $line 2]}
      default {error "eco survey line not understood: $line"}
    }
  }
  close $channel
  if {$fast_mean eq "" || [dict size $fast_latency] == 0} {
    error "eco survey $survey_file holds no clock latencies"
  }
  # the global router follows every change from here on
  remove_fillers
  global_route -start_incremental
  foreach skip $skips {
    lassign $skip name count
    set removed [::eco_skip_delays [::eco_find_pin $name] $count]
    puts "eco late: $name moved over $count delay buffers, removed: [join $removed {, }]"
  }
}

::eco_figures before
lassign [::eco_report_skew before] latencies mean

if {$step eq "survey"} {
  # late branches: the cell under the nearest delay buffer above each late port register, the
  # chain of delay buffers above that cell with each one's delay, and the port registers below it
  set branches [dict create]
  dict for {name latency} $latencies {
    if {$latency <= $mean + $bound} {
      continue
    }
    set path [::eco_clock_path $::eco_pin($name)]
    set at -1
    for {set i 0} {$i < [llength $path]} {incr i} {
      if {[::eco_is_delay [lindex $path $i 1]]} {
        set at $i
        break
      }
    }
    if {$at < 0} {
      utl::warn FLW 757 "eco late: $name is [format %.1f [expr {$latency - $mean}]] ps after the mean at the fast corner with no delay buffer above it"
      continue
    }
    set pin [lindex $path $at 0]
    set key [get_full_name $pin]
    if {[dict exists $branches $key]} {
      continue
    }
    set delays {}
    foreach step [lrange $path $at end] {
      set inst [lindex $step 1]
      if {![::eco_is_delay $inst]} {
        break
      }
      set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      lappend delays [expr {[::eco_mid_arrival $out] - [::eco_mid_arrival [::eco_clock_input $inst]]}]
    }
    dict set branches $key [list $pin $delays]
  }
  set below [dict create]
  dict for {name latency} $latencies {
    foreach step [::eco_clock_path $::eco_pin($name)] {
      set key [get_full_name [lindex $step 0]]
      if {[dict exists $branches $key]} {
        dict lappend below $key $latency
      }
    }
  }
  set skips {}
  dict for {key branch} $branches {
    lassign $branch pin delays
    set low [tcl::mathfunc::min {*}[dict get $below $key]]
    set high [tcl::mathfunc::max {*}[dict get $below $key]]
    set shift 0.0
    set count 0
    foreach delay $delays {
      if {$high - $shift <= $mean + $bound} {
        break
      }
      set shift [expr {$shift + $delay}]
      incr count
    }
    set note [format "eco late: %s, %d port registers at %.1f..%.1f ps at the fast corner (mean %.1f, bound %.1f), %d delay buffers above it (%s ps)"       $key [llength [dict get $below $key]] $low $high $mean $bound [llength $delays]       [join [lmap delay $delays {format %.1f $delay}] " "]]
    if {$high - $shift > $mean + $bound || $low - $shift < $mean - $bound} {
      utl::warn FLW 758 "$note: no number of them brings the branch inside the bound, left as it is"
      continue
    }
    set removed [::eco_skip_delays $pin $count]
    lappend skips [list $key $count]
    puts "$note: moved over $count, estimated [format %.1f..%.1f [expr {$low - $shift}] [expr {$high - $shift}]] ps, removed: [join $removed {, }]"
  }
  if {[llength $skips]} {
    lassign [::eco_report_skew "after the moves of late branches"] latencies mean
  }

  set channel [open $survey_file w]
  puts $channel "# written by flow/scripts/hse_eco.tcl (ECO_STEP=survey) on 6_final.odb at the fast corner"
  foreach skip $skips {
    puts $channel "skip $skip"
  }
  puts $channel [format "mean clk %.2f" $mean]
  foreach lane [::eco_lane_offsets $corner $mean] {
    lassign $lane pin offset
    puts $channel [format "lane %s %.2f" [get_full_name $pin] $offset]
  }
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

# the slow corner's hold slack, before any change, of each endpoint that the survey lists
proc ::eco_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
# register data pins and the lanes' inputs, whose hold checks lie in the lane's timing view
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] $pin
}
foreach lane [get_cells -quiet -filter "ref_name == hse_lane" *] {
  foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk scan_en}} {
      dict set data_pins [get_full_name $pin] $pin
    }
  }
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

# ---- clock balance of the port registers ----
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
    # a lane's pin lies on the lane's edge, far from the lane's middle
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [expr {[[$inst getMaster] isBlock] ? [[sta::sta_to_db_pin $pin] getBBox] : [$inst getBBox]}]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $pins] / $unit}] [expr {$y / [llength $pins] / $unit}]]
}

# BUFx3, not BUFx2: the new buffer drives the whole leaf, and on the seventh run a BUFx2 on a leaf
# whose registers lie up to 55 um apart gave their clock pins 95.7 ps at SS and 66.9 ps at TT, over
# the 60 ps limit there (a BUFx3 in its place, on the same wires, 69.3 ps at SS). The new nets have
# no parasitics in this session, so the clock slew check below cannot see them.
set skew_buffers {BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}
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

# ---- lane balance ----
# Each lane's registers arrive at its clk pin's arrival plus the insertion of its timing view; the
# plan balances the top's own flops to that. On the sixth and seventh runs the lanes arrived 38 to
# 55 ps before the top's mean at SS (the own clock tree check's limit is 30 ps), since the clock
# tree's balance step measured arrivals with both corners loaded. A lane earlier than the mean by
# more than ECO_LANE_AIM gets BUFx2 in front of the buffer that drives its clk pin, one at a time,
# until it is not, while the fast corner's estimate (the survey's offset plus the added delay times
# the ratio of the corners' means) stays inside ECO_LANE_BALANCE_PS. The aim, 22 ps, leaves the lanes
# inside the plan's 30 ps without bringing them to the mean: a lane's later clock takes setup slack
# from its outputs, and on the trial that brought them to within 8 ps of the mean the path from
# g_column[6].u_lane/scan_out[1] to scan_out[13] missed setup at SS by 14.3 ps after the route.
set lane_aim [::eco_setting ECO_LANE_AIM 22.0]
set lane_bound [::eco_setting ECO_LANE_BALANCE_PS 30.0]
set lane_buffer BUFx2_ASAP7_75t_L
set lane_insertion [::eco_lane_insertion $corner]
foreach lane [::eco_lane_offsets $corner $mean] {
  lassign $lane pin offset
  set name [get_full_name $pin]
  if {![dict exists $fast_lane $name]} {
    error "eco: the survey gives no fast corner offset for $name"
  }
  set fast_offset [dict get $fast_lane $name]
  set start $offset
  set count 0
  set step 15.0
  if {$offset < -$lane_aim} {
    set input [::eco_clock_input [::eco_net_driver [get_nets -of_objects $pin]]]
    while {$count < 4 && $offset < -$lane_aim
           && $fast_offset + ($offset - $start + $step) * $ratio <= $lane_bound} {
      ::eco_insert $lane_buffer [list $input] [::eco_location [list $input]] eco_lane
      set before_step $offset
      set offset [::eco_lane_offset $pin $lane_insertion $mean]
      set step [expr {$offset - $before_step}]
      incr count
    }
  }
  puts [format "eco lane: %s, %+.1f -> %+.1f ps from the mean at the slow corner, about %+.1f -> %+.1f ps at the fast, by %d buffers" \
    $name $start $offset $fast_offset [expr {$fast_offset + ($offset - $start) * $ratio}] $count]
}

# Clock pin slew on the routed leaves. The driver of each net with a register clock pin over
# ECO_CLOCK_SLEW_SS at the slow corner (85 ps; on the seventh run's leaf above, 95.7 ps at SS was
# 63.9 ps at TT, so 85 ps is about 57 ps at TT) is sized up a step at a time, at its own threshold,
# until none is. The leaves of the buffers added above are not seen here (no parasitics yet).
set clock_slew_limit [::eco_setting ECO_CLOCK_SLEW_SS 85.0]
proc ::eco_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}
proc ::eco_worst_clock_slew {net} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_register_clock]} {
      set worst [expr {max($worst, [::eco_pin_slew $pin])}]
    }
  }
  return $worst
}
set slow_leaves [dict create]
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  if {[::eco_pin_slew $pin] > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set slow_leaves [get_full_name $net] $net
  }
}
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
dict for {net_name net} $slow_leaves {
  set driver [::eco_net_driver $net]
  set from [expr {$driver eq "" ? "" : [get_property $driver ref_name]}]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([LR])$} $from -> size threshold]
      || [lsearch -exact $buffer_steps $size] < 0} {
    utl::warn FLW 755 "eco clock slew: $net_name is driven by [expr {$from eq "" ? "no cell" : $from}], not a buffer of the size steps; left as it is"
    continue
  }
  set slew [::eco_worst_clock_slew $net]
  set at [lsearch -exact $buffer_steps $size]
  while {$slew > $clock_slew_limit && $at < [llength $buffer_steps] - 1} {
    incr at
    replace_cell $driver [lindex [get_lib_cells */[lindex $buffer_steps $at]_ASAP7_75t_$threshold] 0]
    set slew [::eco_worst_clock_slew $net]
  }
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_register_clock]} {
      lappend loads $pin
    }
  }
  lassign [::eco_span $loads] low high
  puts [format "eco clock slew: %s, %d registers, %s -> %s, worst clock pin slew %.1f ps, latency %.1f..%.1f ps at the slow corner (mean %.1f, bound %.1f)" \
    $net_name [llength $loads] $from [get_property $driver ref_name] $slew $low $high $mean $bound]
  if {$slew > $clock_slew_limit} {
    utl::warn FLW 756 "eco clock slew: $net_name is still over $clock_slew_limit ps at the largest buffer"
  }
}
::eco_report_skew "after clock balance"

# ---- slew and capacitance ----
# Sizing a driver up within its family (same function and pins, same threshold): BUFx4f to BUFx6f,
# AND2x2 to AND2x4 and so on, the cells that the flow may use (DONT_USE_CELLS) only.
proc ::eco_family {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast vt]} {
    return {}
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {get_name $pin}]]
  set found [dict create]
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> d f] || [dict exists $found $name]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned || [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]] ne $pins} {
      continue
    }
    dict set found $name [expr {$d + ($f eq "f" ? 0.5 : 0.0)}]
  }
  return [lmap entry [lsort -real -index 1 [lmap {name drive} $found {list $name $drive}]] {lindex $entry 0}]
}
# the worst slew, in ps, of the input pins on a net
proc ::eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [::eco_pin_slew $pin])}]
    }
  }
  return $worst
}
# sizes up the driver of each net with an input pin over aim_ps, a step at a time, until none is or
# the family ends; three passes, since a larger driver loads the net before it
proc ::eco_size_for_slew {aim_ps} {
  set exhausted [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set nets [dict create]
    foreach inst [get_cells *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [$pin vertices]] && [::eco_pin_slew $pin] > $aim_ps} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne "" && ![dict exists $exhausted [get_full_name $net]]} {
            dict set nets [get_full_name $net] $net
          }
        }
      }
    }
    puts "eco slew sizing, pass $pass: [dict size $nets] nets with an input pin over [format %.1f $aim_ps] ps"
    if {[dict size $nets] == 0} {
      return [dict keys $exhausted]
    }
    dict for {name net} $nets {
      set driver [::eco_net_driver $net]
      if {$driver eq ""} {
        utl::warn FLW 759 "eco slew sizing: $name has no cell driving it; left as it is"
        continue
      }
      set from [get_property $driver ref_name]
      set steps [::eco_family $from]
      set at [lsearch -exact $steps $from]
      set start [::eco_net_slew $net]
      set slew $start
      while {$slew > $aim_ps && $at >= 0 && $at < [llength $steps] - 1} {
        incr at
        replace_cell $driver [lindex [get_lib_cells */[lindex $steps $at]] 0]
        sta::worst_slack_cmd max
        set slew [::eco_net_slew $net]
      }
      puts [format "eco slew sizing: %s, %s -> %s, worst input pin slew %.1f -> %.1f ps" \
        $name $from [get_property $driver ref_name] $start $slew]
      if {$slew > $aim_ps} {
        dict set exhausted $name 1
        utl::warn FLW 760 "eco slew sizing: $name is still over [format %.1f $aim_ps] ps with its driver at [get_property $driver ref_name]"
      }
    }
  }
  return [dict keys $exhausted]
}

# Lane crossings (ECO_SPLIT_CROSSINGS=1). A net that sizing leaves over the aim, driven by a cell in
# one band (south of the lane row or north of it) with all its loads in the other, crosses a lane,
# about 118 um with no row for a buffer; its wire beyond the crossing adds to that load. On the
# twelfth run the second round took net21753 (a first-round buffer's net from the south band at x
# 287 um to wire7661/A in the north band at x 328 um) to BUFx24, and after the route it read 333.9 ps
# at SS in sign-off: M3 up the channel west of lane 3 for 123 um, then M2 for 45.5 um along the
# north band. Such a net gets a buffer in the loads' band, at the row next to the lane row and at its
# driver's x, which then drives the loads; the crossing keeps only its own wire.
proc ::eco_lane_row {} {
  set low ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "hse_lane"} {
      set box [$inst getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$low eq ""} {
    error "eco split: no hse_lane instance in the database"
  }
  return [list $low $high]
}
proc ::eco_band {y low high} {
  if {$y < $low} {
    return south
  } elseif {$y > $high} {
    return north
  }
  return lane
}
# Every route of the whole top routes the lane crossings anew, and their slew moves with it: on the
# twelfth run the third round found g_column[1].u_collector/net7272 (BUFx3, north band, four loads
# in the south band) under the 272 ps aim, and after its route sign-off read it at 341.9 ps. So in
# the third round the driver of every net that runs from one band to the other is sized up its
# family until the net's worst input pin is under ECO_CROSSING_SLEW_PS on the present route.
proc ::eco_size_crossings {aim_ps} {
  set block [ord::get_db_block]
  lassign [::eco_lane_row] low high
  set crossings 0
  set sized 0
  set over {}
  sta::worst_slack_cmd max
  foreach net [get_nets *] {
    set driver [::eco_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst $driver]
    if {[[$driver_inst getMaster] isBlock] || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_band [::eco_band [lindex [$driver_inst getLocation] 1] $low $high]
    if {$driver_band eq "lane"} {
      continue
    }
    set crosses 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set band [::eco_band [lindex [$inst getLocation] 1] $low $high]
      if {$band ne "lane" && $band ne $driver_band} {
        set crosses 1
      }
    }
    if {!$crosses} {
      continue
    }
    incr crossings
    set slew [::eco_net_slew $net]
    if {$slew <= $aim_ps} {
      continue
    }
    set from [get_property $driver ref_name]
    set steps [::eco_family $from]
    set at [lsearch -exact $steps $from]
    set start $slew
    while {$slew > $aim_ps && $at >= 0 && $at < [llength $steps] - 1} {
      incr at
      replace_cell $driver [lindex [get_lib_cells */[lindex $steps $at]] 0]
      sta::worst_slack_cmd max
      set slew [::eco_net_slew $net]
    }
    if {[get_property $driver ref_name] ne $from} {
      incr sized
    }
    if {$slew > $aim_ps} {
      lappend over [get_full_name $net]
    }
    puts [format "eco crossing: %s, %s -> %s, worst input pin slew %.1f -> %.1f ps" \
      [get_full_name $net] $from [get_property $driver ref_name] $start $slew]
  }
  puts "eco crossing: $crossings nets run from one band to the other over a lane; $sized drivers sized up to [format %.1f $aim_ps] ps, [llength $over] left over it"
  return $over
}

proc ::eco_split_crossings {names aim_ps cell} {
  set block [ord::get_db_block]
  lassign [::eco_lane_row] low high
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach name $names {
    set net [get_nets $name]
    set slew [::eco_net_slew $net]
    if {$slew <= $aim_ps} {
      continue
    }
    set driver [::eco_net_driver $net]
    if {$driver eq ""} {
      puts "eco split: $name has no cell driving it; left as it is"
      continue
    }
    set driver_inst [sta::sta_to_db_inst $driver]
    set driver_band [::eco_band [lindex [$driver_inst getLocation] 1] $low $high]
    set loads {}
    set bands {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[$pin is_top_level_port]} {
        lappend bands port
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      lappend loads $pin
      lappend bands [::eco_band [lindex [$inst getLocation] 1] $low $high]
    }
    set load_band [lindex $bands 0]
    if {$driver_band eq "lane" || [llength [lsort -unique $bands]] != 1 || $load_band eq "lane"
        || $load_band eq $driver_band} {
      puts "eco split: $name does not run from one band to the other (driver $driver_band, loads [lsort -unique $bands]); left as it is"
      continue
    }
    incr count
    set buffer_name "eco_split_$count"
    set new_net "eco_split_net$count"
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet $new_net] ne "NULL"} {
      incr count
      set buffer_name "eco_split_$count"
      set new_net "eco_split_net$count"
    }
    # made in the database, whose callbacks keep the timer's network in step: the timer's make_net
    # gives the net a name of its own, so that connect_pin by the asked name connects nothing
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "eco split: no cell $cell in the libraries"
    }
    set inst [odb::dbInst_create $block $master $buffer_name]
    set db_net [odb::dbNet_create $block $new_net]
    set old_net [sta::sta_to_db_net $net]
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $db_net
    }
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $db_net
    foreach pin [concat $loads [list [get_pins $buffer_name/Y]]] {
      if {[get_full_name [get_nets -of_objects $pin]] ne $new_net} {
        error "eco split: [get_full_name $pin] is not on $new_net after the split of $name"
      }
    }
    if {[get_full_name [get_nets -of_objects [get_pins $buffer_name/A]]] ne $name} {
      error "eco split: $buffer_name/A is not on $name after its split"
    }
    set x [lindex [$driver_inst getLocation] 0]
    set y [expr {$load_band eq "north" ? $high + $row_height : $low - 2 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco split: %s, %.1f ps at %s, driven by %s (%s) in the %s band; %s (%s) put in the %s band at %.3f, %.3f um before legal placement, driving its %d loads" \
      $name $slew [get_full_name [lindex $loads 0]] [get_full_name $driver] [get_property $driver ref_name] \
      $driver_band $buffer_name $cell $load_band [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
  }
  puts "eco split: $count buffers at lane crossings"
}
# The nets that the resizer makes have no parasitics in this session (the routed SPEF does not know
# them), so it times its own long-wire buffers with no wire: on the seventh run, with a 15% margin,
# sign-off found 3 pins over the limit after the route (u_feeder/_4160_/Y at 337.2 ps), and on a
# trial with 25% it found 10, the inputs of such buffers (wire7558/A at 474.6 ps). Estimating every
# net from placement and reading the SPEF again stops the session (EST-0104, inconsistent parasitics
# state, at the first buffer inserted after it). The margin stays at 15%.
# The resizer's long-wire buffers are BUFx4 or larger: with BUFx2 free, the routed ECO on a copy of
# the eighth run's top put a third BUFx2 on the core reset's 210 um net to
# u_intake/g_quad[1].farther[7] (its last one driving 35 fF at 232 ps of slew), and that path went from
# -0.2 ps to -11.8 ps at SS once routed, past what the threshold ECO can mend (every cell already LVT).
# With ECO_SIZING_ONLY=1 (the second round, on a database that the first round routed) slew is
# repaired by sizing drivers up alone, below. Every net then keeps its routed parasitics, whereas a
# buffer that the resizer adds splits a net into two that have none in this session: on the ninth
# run the first round's wire21258 (BUFx4f) looked sound here and drove 30.9 fF into wire7661/A at
# 357.3 ps after the route. The nets left over the limit there cross a lane, 121 um from the south
# band to the north one with no row for a buffer in between, so that only a stronger driver helps
# (wire7632, BUFx6f to BUFx16f, took wire7631/A from 351.1 to 315.9 ps at SS on the routed
# parasitics).
set sizing_only [::eco_setting ECO_SIZING_ONLY 0]
if {$sizing_only} {
  unset_case_analysis [get_ports scan_en]
  set slew_aim [expr {[::eco_setting ECO_SLEW_LIMIT_PS 320.0] * (1.0 - [::eco_setting ECO_SLEW_MARGIN 15] / 100.0)}]
  set crossing_over {}
  set crossing_aim [::eco_setting ECO_CROSSING_SLEW_PS 200.0]
  if {[::eco_setting ECO_SPLIT_CROSSINGS 0]} {
    set crossing_over [::eco_size_crossings $crossing_aim]
  }
  set still_over [::eco_size_for_slew $slew_aim]
  if {[::eco_setting ECO_SPLIT_CROSSINGS 0]} {
    # the crossings that sizing left over the crossing aim are split too, at that aim
    ::eco_split_crossings [lsort -unique [concat $still_over $crossing_over]] $crossing_aim \
      [::eco_setting ECO_SPLIT_CELL BUFx6f_ASAP7_75t_R]
  }
  set_case_analysis 0 [get_ports scan_en]
} else {
  set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $weak_buffers
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin [::eco_setting ECO_SLEW_MARGIN 15] -cap_margin 15 -verbose
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $weak_buffers
}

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
      utl::warn FLW 753 "eco hold: endpoint $name, [format %.1f $slack] ps at the fast corner, is neither a register data pin nor a lane input, left to the threshold ECO"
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
    utl::warn FLW 754 "eco hold: endpoint $name is neither a register data pin nor a lane input, left to the threshold ECO"
    continue
  }
  dict set endpoints $name [dict get $data_pins $name]
}
puts "eco hold: [dict size $endpoints] register and lane endpoints to repair; $others endpoints of the survey are neither register data pins nor lane inputs"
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
# repaired to ECO_SETUP_MARGIN ps: on the eighth run this stage left no endpoint below 0 before its
# route and the routed top had 8 below 0 (to -15.5 ps), since the moved pins and new cells are timed
# on the old parasitics until they are routed
# In the second round (ECO_SIZING_ONLY=1) only moves that keep every net are allowed: sizing,
# threshold and pin swaps. On the ninth run's routed top, sizing the seven buffers between
# g_column[6].u_lane/scan_out[1] and the port scan_out[13] alone took that path from -2.6 to +34.8 ps
# at SS on the routed parasitics.
set setup_moves [expr {$sizing_only ? {-skip_buffering -skip_gate_cloning -skip_buffer_removal} : {}}]
if {[catch {repair_timing -setup -setup_margin [::eco_setting ECO_SETUP_MARGIN 10.0] -repair_tns 100 -skip_last_gasp {*}$setup_moves -verbose} message]} {
  utl::warn FLW 751 "eco setup repair stopped: $message"
}
# In the second round, repair_timing's sizing stops short where the slack lies in the wires: on the
# ninth run's routed top it left the register path u_intake/dispatch_seq[5] to
# g_column[7].enter_item[29] at +1.1 ps and scan_out[13] about there, against a margin of 10 ps.
# Each endpoint still under the margin then has the cells of its worst data path tried, one at a
# time from its start, at every size of their family, until the endpoint reaches the margin; a cell
# keeps the size that gives the endpoint the most slack, unless that makes the worst setup slack of
# the design lower than it was before the cell was tried (or than the endpoint's own slack, where
# that is lower), or the worst hold slack lower than it was or than ECO_HOLD_AIM. Cells of the
# clock network (everything that drives a register's or a lane's clock pin) and the hold buffers
# (the flow's hold*, this stage's eco_hold*) are not sized: on a trial without that rule the
# clock trunk went from BUFx12f to BUFx24 and hold buffers from BUFx2 to BUFx6f.
proc ::eco_clock_cells {} {
  set sinks [all_registers -clock_pins]
  foreach lane [get_cells -quiet -filter "ref_name == hse_lane" *] {
    lappend sinks [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
  }
  set cells [dict create]
  foreach inst [get_fanin -to $sinks -flat -only_cells] {
    dict set cells [get_full_name $inst] 1
  }
  return $cells
}
proc ::eco_size_for_setup {margin hold_aim} {
  set clock_cells [::eco_clock_cells]
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  puts "eco setup sizing: [llength $ends] endpoints under [format %.1f $margin] ps; [dict size $clock_cells] cells of the clock network left alone"
  set names [lmap end $ends {get_full_name [$end pin]}]
  foreach name $names {
    set pin [get_ports -quiet $name]
    if {[llength $pin] != 1} {
      set pin [::eco_find_pin $name]
    }
    set start [::eco_slack $pin max]
    set cells {}
    set ends_now [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach path_pin [[[lindex $ends_now 0] path] pins] {
      if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} {
        continue
      }
      set inst [$path_pin instance]
      set inst_name [get_full_name $inst]
      if {[dict exists $clock_cells $inst_name] || [string match hold* [file tail $inst_name]]
          || [string match eco_hold* [file tail $inst_name]]} {
        continue
      }
      lappend cells $inst
    }
    set changes {}
    foreach inst $cells {
      if {[::eco_slack $pin max] >= $margin} {
        break
      }
      set from [get_property $inst ref_name]
      set family [::eco_family $from]
      if {[lsearch -exact $family $from] < 0} {
        continue
      }
      set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set best $from
      set best_slack [::eco_slack $pin max]
      foreach master $family {
        if {$master eq $from} {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        set slack [::eco_slack $pin max]
        if {$slack > $best_slack + 0.1} {
          set best $master
          set best_slack $slack
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$best eq $from} {
        continue
      }
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < min($worst_setup, $best_slack) - 0.01
          || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($worst_hold, $hold_aim) - 0.01} {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
        continue
      }
      lappend changes "[get_full_name $inst] $from -> $best"
    }
    puts [format "eco setup sizing: %s, %.1f -> %.1f ps, %s" $name $start [::eco_slack $pin max] \
      [expr {[llength $changes] ? [join $changes {, }] : "no change"}]]
  }
}
if {$sizing_only} {
  ::eco_size_for_setup [::eco_setting ECO_SETUP_MARGIN 10.0] $hold_aim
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

# ECO_CROSSING_LAYERS=1 (the third round): the guides of every net that runs from one band to the
# other over a lane go to M7 for their crossing and to M4 for their long runs in the bands
# (hse_crossing_guides.tcl). On the twelfth run's third round every crossing kept its M3 column in a
# channel, and sign-off read eco_split_8/A at 367.2 ps and wire7626/A at 364.1 ps at SS after it, one
# driver already BUFx24 and both turned to LVT.
if {[::eco_setting ECO_CROSSING_LAYERS 0]} {
  if {$reroute ne "all"} {
    error "ECO_CROSSING_LAYERS needs ECO_REROUTE=all, as only an unrouted net follows its new guides"
  }
  source $::env(HSE_ROOT)/flow/scripts/hse_crossing_guides.tcl
  ::crossing_guides [::eco_setting ECO_CROSSING_PROMOTE_UM 10.0]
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
