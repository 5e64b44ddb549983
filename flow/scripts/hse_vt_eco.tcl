# Threshold-swap ECO of the routed top, and of the routed lane (make lane-vt-eco): the last setup and
# hold misses are repaired by changing cells between their twins at two thresholds only (RVT and LVT
# at the top, LVT and SLVT in the lane: VT_SLOW and VT_FAST), which in the kit's LEF share the outline
# and every pin shape, so the placement and the routing stand as they are and no detailed route is
# needed.
# (The ECO that buffers and resizes, hse_eco.tcl, must route again, and on the fourth run its
# detailed route stopped twice on a pin without access point, DRT-1231.)
#
# Each step is a session with one corner loaded (CORNERS holds one name), so that the generated
# axi_clk and the lane's views are timed as sign-off times them; the SDC is read whole
# (::hse_one_corner) with scan_en at 0 as in func mode, on the routed parasitics (6_final.spef).
#
#   VT_ECO_STEP=hold_paths (fast corner): lists the LVT cells on the worst path to each endpoint
#     that misses hold, with the endpoint's slack, in vt_eco_hold.txt.
#   VT_ECO_STEP=swap (slow corner): turns each listed cell to RVT where the slow corner's setup
#     slack through it is at least VT_ECO_ROOM ps, then turns RVT cells on the worst path of each
#     endpoint that misses setup to LVT, worst endpoint first, until none misses or no swap is left
#     on the failing paths. Writes 6_1_fill.odb for the flow's final report and GDS.
#   VT_ECO_STEP=check (fast corner): reports hold on the swapped database, and with VT_SKEW_AIM the
#     port register skew.
#   With VT_SKEW_AIM (the top), the swap step first turns clock cells to the slower threshold where
#     port registers sit more than VT_SKEW_AIM ps before the mean (see "port register skew" below).

source $::env(SCRIPTS_DIR)/load.tcl
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "the threshold ECO runs with one corner loaded, not: $corner"
}
set step $::env(VT_ECO_STEP)
set database [expr {$step eq "check" ? "6_1_fill.odb" : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$database
# The routed parasitics are read before the SDC: its port budgets count from the register whose
# clock arrival is nearest the mean (at_mean_arrival), and a pin chosen without them was, on the
# eighth run, 9 ps early against the mean with them, so that every input path here read 9 ps
# better than sign-off (stamp_ready[4] to column 4's link clock gate: +1.0 ps here, -8.0 ps there).
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::hse_one_corner 1
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
# read again, as sign-off does: once the SDC has asked for an arrival, a later set_load is not timed
# until the parasitics are read again
read_spef $::env(RESULTS_DIR)/6_final.spef

set hold_list $::env(RESULTS_DIR)/vt_eco_hold.txt
# the faster and the slower threshold between which cells are swapped: LVT and RVT at the top, SLVT
# and LVT in the lane, whose libraries are LVT and SLVT
set ::vt_fast [expr {[info exists ::env(VT_FAST)] ? $::env(VT_FAST) : "L"}]
set ::vt_slow [expr {[info exists ::env(VT_SLOW)] ? $::env(VT_SLOW) : "R"}]
set room [expr {[info exists ::env(VT_ECO_ROOM)] ? $::env(VT_ECO_ROOM) : 40.0}]

# replace_cell leaves the swapped cells' nets without their routed parasitics in this session (a
# trial on the fourth run showed one path at -1,485 ps that a fresh session times at -6.4 ps), so
# the SPEF is read again after each set of swaps; the routing is unchanged
proc ::vt_annotate {} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

proc ::vt_figures {when} {
  puts [format "vt eco, %s corner, %s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" \
    $::corner $when [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# the twin of a master at the other threshold, if the libraries loaded have it
proc ::vt_twin {master from to} {
  if {![string match "*_ASAP7_75t_$from" $master]} {
    return ""
  }
  set twin "[string range $master 0 end-[string length $from]]$to"
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# instances on the data part of a path, without clock tree cells, clock gates and latches
proc ::vt_path_instances {path_end} {
  set instances {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {[string match clk* $name] || [string match {ICG*} $master] || [string match {DLL*} $master]
        || [string match {DHL*} $master] || [lsearch -exact $instances $name] >= 0} {
      continue
    }
    lappend instances $name
  }
  return $instances
}

# setup is repaired up to VT_SETUP_AIM ps: in the lane, sign-off timed coef_valid to
# record_high[129] at -2.7 ps where this session timed the lane at +3.5 ps, so the lane asks for a
# margin; the top's sign-off and this session agree, and the top asks for none
set ::vt_setup_aim [expr {[info exists ::env(VT_SETUP_AIM)] ? $::env(VT_SETUP_AIM) : 0.0}]
proc ::vt_worst_paths {delay count} {
  return [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -slack_max [expr {$delay eq "max" ? $::vt_setup_aim : 0}]]
}

# setup slack at the output pins of an instance, in ps
proc ::vt_setup_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::vt_swap {name to} {
  set instance [get_cells $name]
  set master [get_property $instance ref_name]
  set from [expr {$to eq $::vt_fast ? $::vt_slow : $::vt_fast}]
  set twin [::vt_twin $master $from $to]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $instance [lindex [get_lib_cells */$twin] 0]
  return 1
}


# ---- port register skew (VT_SKEW_AIM, the top alone) ----
# The clock feeds that take each tap's clock across the lane row to the south band run up a channel
# on M5, and their delay moves with what the detailed route puts beside them: on the twelfth run's
# third round the feed of column 7 (clk_tap_8_feed_1_net) lost a data net on the next M5 track,
# went from 29.8 to 20.2 fF, and its stage from 82.8 to 55.3 ps at SS, so that sign-off found 38
# port registers of column 7's collector up to 51.6 ps before the mean against 45.45 ps. The routed
# ECO balances the clock on the parasitics that it starts from, before its route. Here, on the
# final routes, each port register earlier than the mean by more than VT_SKEW_AIM ps has the
# topmost clock cell above it that can be slowed turned to the slower threshold, which keeps the
# route: a cell above no lane or SRAM whose registers, port registers or not, all sit at least
# VT_SKEW_ROOM ps before the mean, so that it moves early registers alone. (A trial on that layout
# that looked at port registers alone slowed clk_tap_8_out_1, above lane 7, and clk_tap_2_out_1,
# above column 1's arrive_item registers, and left scan_out[14] at -11.7 ps of setup and
# g_column[1].arrive_item[2] at -2.6 ps of hold at SS.)

# clock pins of the registers that a data port reaches or that reach an output port (as the routed
# ECO takes them, hse_eco.tcl)
proc ::vt_port_register_instances {} {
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

# {pin_name latency_ps} of the port registers of clk, midway between early and late arrival as
# sign-off's clock arrival helpers give it, and the mean over all of clk's registers
proc ::vt_port_latencies {instances} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $all clk] {
    if {[dict exists $instances [get_full_name [$pin instance]]]} {
      dict set found [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]]
    }
  }
  return [list $found [mean_clock_arrival clk]]
}

# the cells of the clock path above a clock pin, leaf first: buffers, inverters and clock gates
proc ::vt_clock_cells {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver $net_pin
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set instance [$driver instance]
    set master [get_property $instance ref_name]
    set name [get_full_name $instance]
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set pin [get_pins $name/A]
    } else {
      return $cells
    }
    lappend cells $name
  }
  error "vt skew: the clock path above $pin_name is deeper than 64 cells"
}

# {pin_name latency_ps} of every clock pin of clk that sign-off's helpers time, macros among them
proc ::vt_sink_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]]
  }
  return $found
}

proc ::vt_is_macro_pin {pin_name} {
  return [[[sta::sta_to_db_inst [[get_pins $pin_name] instance]] getMaster] isBlock]
}

proc ::vt_skew_report {when latencies mean} {
  set low [tcl::mathfunc::min {*}[dict values $latencies]]
  set high [tcl::mathfunc::max {*}[dict values $latencies]]
  puts [format "vt skew, %s corner, %s: %d port registers of clk from %.1f to %.1f ps, mean of all registers %.1f ps, skew %.1f ps" \
    $::corner $when [dict size $latencies] $low $high $mean [expr {max($mean - $low, $high - $mean)}]]
}

proc ::vt_balance_skew {aim room kept} {
  set instances [::vt_port_register_instances]
  lassign [::vt_port_latencies $instances] latencies mean
  ::vt_skew_report "before the clock swaps" $latencies $mean
  # every clock pin of clk (registers, and the lanes' and SRAMs' clock pins) under each cell
  set sinks [::vt_sink_latencies]
  set paths [dict create]
  set under [dict create]
  foreach pin [dict keys $sinks] {
    set cells [::vt_clock_cells $pin]
    dict set paths $pin $cells
    foreach cell $cells {
      dict lappend under $cell $pin
    }
  }
  set above_macro [dict create]
  foreach pin [dict keys $sinks] {
    if {[::vt_is_macro_pin $pin]} {
      foreach cell [dict get $paths $pin] {
        dict set above_macro $cell 1
      }
    }
  }
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set chosen [dict create]
    set early 0
    dict for {pin latency} $latencies {
      if {$mean - $latency <= $aim} {
        continue
      }
      incr early
      # the topmost cell above the register that may be slowed
      foreach cell [lreverse [dict get $paths $pin]] {
        if {[dict exists $tried $cell] || [dict exists $kept $cell]
            || [::vt_twin [get_property [get_cells $cell] ref_name] $::vt_fast $::vt_slow] eq ""} {
          continue
        }
        if {[dict exists $above_macro $cell]} {
          continue
        }
        set latest [tcl::mathfunc::max {*}[lmap p [dict get $under $cell] {dict get $sinks $p}]]
        if {$latest <= $mean - $room} {
          dict set chosen $cell $pin
          break
        }
      }
    }
    if {$early == 0} {
      break
    }
    if {[dict size $chosen] == 0} {
      puts "vt skew: $early port registers still more than $aim ps before the mean, and no clock cell above them can be slowed"
      break
    }
    foreach cell [dict keys $chosen] {
      if {[::vt_swap $cell $::vt_slow]} {
        incr swapped
        dict set tried $cell 1
        puts [format "vt skew: %s turned to %s (above %s, %.1f ps before the mean)" $cell $::vt_slow \
          [dict get $chosen $cell] [expr {$mean - [dict get $latencies [dict get $chosen $cell]]}]]
      }
    }
    ::vt_annotate
    lassign [::vt_port_latencies $instances] latencies mean
    set sinks [::vt_sink_latencies]
    ::vt_skew_report "after round $round of the clock swaps" $latencies $mean
  }
  puts "vt skew: $swapped clock cells turned to the slower threshold ($::vt_slow) for port register skew"
  return $tried
}

::vt_figures before
switch $step {
  hold_paths {
    set channel [open $hold_list w]
    set listed 0
    foreach path [::vt_worst_paths min 2000] {
      set slack [format %.1f [expr {[$path slack] * 1e12}]]
      foreach name [::vt_path_instances $path] {
        if {[::vt_twin [get_property [get_cells $name] ref_name] $::vt_fast $::vt_slow] ne ""} {
          puts $channel "$name $slack"
          incr listed
        }
      }
    }
    close $channel
    puts "vt eco: $listed cells of the faster threshold ($::vt_fast) on failing hold paths listed"
  }
  swap {
    if {![file exists $hold_list]} {
      error "no list of hold paths ($hold_list): run the hold_paths step first"
    }
    set to_rvt 0
    set kept {}
    if {[info exists ::env(VT_SKEW_AIM)] && $::env(VT_SKEW_AIM) ne ""} {
      # the cells slowed here are kept from the setup and slew swaps below
      set kept [::vt_balance_skew $::env(VT_SKEW_AIM) \
        [expr {[info exists ::env(VT_SKEW_ROOM)] ? $::env(VT_SKEW_ROOM) : 8.0}] $kept]
      ::vt_figures "after the clock swaps"
    }
    set channel [open $hold_list]
    while {[gets $channel line] >= 0} {
      set name [lindex $line 0]
      if {[dict exists $kept $name]} {
        continue
      }
      if {[::vt_setup_slack $name] >= $room} {
        if {[::vt_swap $name $::vt_slow]} {
          incr to_rvt
          dict set kept $name 1
        }
      }
    }
    close $channel
    puts "vt eco: $to_rvt cells turned to the slower threshold ($::vt_slow) for hold"
    ::vt_annotate
    ::vt_figures "after the hold swaps"

    set to_lvt 0
    for {set round 1} {$round <= 20} {incr round} {
      set swapped 0
      foreach path [::vt_worst_paths max 500] {
        foreach name [::vt_path_instances $path] {
          if {[dict exists $kept $name]} {
            continue
          }
          incr swapped [::vt_swap $name $::vt_fast]
        }
      }
      incr to_lvt $swapped
      ::vt_annotate
      puts "vt eco: round $round, $swapped cells turned to the faster threshold ($::vt_fast) for setup"
      if {$swapped == 0} {
        break
      }
    }
    puts "vt eco: $to_lvt cells turned to the faster threshold ($::vt_fast) for setup"

    # slew: the driver of each net with an input pin over VT_SLEW_AIM ps at this corner is turned to
    # the faster threshold, unless it was just turned to the slower one for hold. On the twelfth run
    # the third round of the routed ECO routed the top again, and sign-off found
    # g_column[1].u_collector/net7272 (BUFx3, R, in the north band, four loads in the south band
    # across lane 1) at 341.9 ps at SS; the routes of such nets change with every detailed route of
    # the whole top, and a swap keeps the route. Nets held constant by case analysis are timed too
    # (scan_en free), as sign-off times them in shift mode.
    set slew_aim [expr {[info exists ::env(VT_SLEW_AIM)] ? $::env(VT_SLEW_AIM) : 310.0}]
    unset_case_analysis [get_ports scan_en]
    sta::worst_slack_cmd max
    set drivers [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      set vertices [$pin vertices]
      if {![llength $vertices]} {
        continue
      }
      set vertex [lindex $vertices 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew <= $slew_aim} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver ""
      foreach net_pin [get_pins -quiet -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
          set driver [get_full_name [$net_pin instance]]
        }
      }
      puts [format "vt eco slew: %s at %.1f ps, driven by %s" [get_full_name $pin] $slew \
        [expr {$driver eq "" ? "no cell" : $driver}]]
      if {$driver ne ""} {
        dict set drivers $driver 1
      }
    }
    set to_fast 0
    foreach name [dict keys $drivers] {
      if {[dict exists $kept $name]} {
        puts "vt eco slew: $name was turned to $::vt_slow for hold; left as it is"
        continue
      }
      if {[::vt_swap $name $::vt_fast]} {
        incr to_fast
        puts "vt eco slew: $name turned to $::vt_fast"
      }
    }
    ::vt_annotate
    sta::worst_slack_cmd max
    set over 0
    set worst 0.0
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      set vertices [$pin vertices]
      if {![llength $vertices]} {
        continue
      }
      set vertex [lindex $vertices 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $slew_aim} {
        incr over
        puts [format "vt eco slew: %s still at %.1f ps" [get_full_name $pin] $slew]
      }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts [format "vt eco: %d drivers turned to the faster threshold (%s) for slew; %d input pins over %.1f ps, worst %.1f ps" \
      $to_fast $::vt_fast $over $slew_aim $worst]
    ::vt_figures after
    # the flow's 6_1_fill.sdc stays as it is: this session's SDC holds scan_en and drops the
    # flow's exceptions for one corner
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  check {
    report_checks -path_delay min -group_path_count 10 -format end
    if {[info exists ::env(VT_SKEW_AIM)] && $::env(VT_SKEW_AIM) ne ""} {
      lassign [::vt_port_latencies [::vt_port_register_instances]] latencies mean
      ::vt_skew_report "after the threshold ECO" $latencies $mean
    }
  }
  default {
    error "unknown VT_ECO_STEP $step"
  }
}
