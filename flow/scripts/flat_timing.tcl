set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "hse"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/$level"}]
set lane_count 8

# one session for each mode and corner
# with two corners in one session a generated clock's latency mixes them, so each mode and
# corner is timed in a session of its own, as sign-off does, and this part only runs them
if {![info exists ::env(FLAT_MODE)]} {
  set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
  set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "slow fast"}]
  set threads [sta::thread_count]
  file mkdir $out
  set summary {}
  set verdict PASS

  foreach mode $modes {
    foreach corner $corners {
      set log $out/$mode.$corner.log
      set start [clock seconds]
      set failed [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner [info nameofexecutable] -no_init -no_splash \
          -threads $threads -exit [info script] |& tee $log >@ stdout
      }]
      set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

      set result ""
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        regexp {^result (.*)$} $line -> result
      }
      close $channel
      if {$failed || $result eq ""} {
        set verdict FAIL
      }
      if {$result eq ""} {
        set result "$mode $corner: no result, see $log"
      }
      lappend summary "$result, $minutes min"
    }
  }

  puts "\nflat timing of $level"
  foreach line $summary {
    puts "  $line"
  }
  puts $verdict
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}
puts "flat timing of $level, mode $mode, corner $corner"

# netlist and parasitics of a level
# sign-off's folder is read when it holds a layout, else the flow's final results, whose one
# SPEF serves both corners
proc level_inputs {level variable process} {
  if {[info exists ::env($variable)]} {
    set folders [list $::env($variable)]
  } else {
    set folders [list build/signoff/$level build/$level/results]
  }
  foreach folder $folders {
    if {[file exists $folder/layout/final.v]} {
      puts "$level: $folder/layout/final.v, $folder/parasitics/$process.spef"
      set routed build/$level/results/6_final.odb
      if {[file exists $routed] && [file mtime $routed] > [file mtime $folder/layout/final.v]} {
        puts "note: $routed is newer than this sign-off run"
      }
      return [list $folder/layout/final.v $folder/parasitics/$process.spef]
    }
    if {[file exists $folder/6_final.v]} {
      puts "$level: $folder/6_final.v, $folder/6_final.spef (the flow's one SPEF for every corner, not sign-off's extraction)"
      return [list $folder/6_final.v $folder/6_final.spef]
    }
  }
  puts "FAIL $level: no final netlist in [join $folders { or }]"
  exit 1
}

set process [dict get {slow SS fast FF} $corner]
lassign [level_inputs hse_lane FLAT_LANE_DIR $process] lane_netlist lane_spef
set netlists [list $lane_netlist]
set inputs [list $lane_netlist $lane_spef]
if {$level eq "hse"} {
  lassign [level_inputs hse FLAT_TOP_DIR $process] top_netlist top_spef
  lappend netlists $top_netlist
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# standard cells at the corner in all three thresholds, SRAMs by their typical view
# the kit's SIMPLE libraries give some timing groups on output pins, which are dropped
suppress_msg 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_folder $flow_home/platforms/asap7/lib/NLDM
foreach threshold {L R SL} {
  read_liberty $library_folder/asap7sc7p5t_AO_${threshold}VT_${process}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_INVBUF_${threshold}VT_${process}_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_OA_${threshold}VT_${process}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SIMPLE_${threshold}VT_${process}_nldm_211120.lib.gz
  # The kit's clock gates give GCLK's falling arc the condition (ENA) + (!ENA * SE) and its rising
  # arc none. With scan_en held at 1 in shift mode the condition is always true and OpenSTA then
  # leaves the unconditioned rising arc out, so no clock passes a gate held open: before this mend
  # the shift runs timed every register behind a clock gate as unclocked (the seventh run's shift
  # hold of -579.8 ps at scan_lockup_0_0 came from axi_clk with no latency). The copy read here,
  # written to the run's folder, drops that condition; each library must hold it.
  set sequential $library_folder/asap7sc7p5t_SEQ_${threshold}VT_${process}_nldm_220123.lib
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    puts "FAIL no clock gate arc with the scan enable condition in $sequential"
    exit 1
  }
  file mkdir $out/libraries
  set sequential $out/libraries/[file tail $sequential]
  set channel [open $sequential w]
  puts -nonewline $channel $text
  close $channel
  puts "clock gate arcs mended: $mended in $sequential"
  read_liberty $sequential
}
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeram7_128x64.lib
if {$level eq "hse"} {
  puts "note: the SRAMs have a typical view only, so figures on their paths are estimates"
}

# link both levels
foreach netlist $netlists {
  read_verilog $netlist
}
# a module missing from the netlists leaves only warnings (STA-199) and no linked network
set linked [expr {![catch {link_design -no_black_boxes $level} message]}]
if {$linked && [catch {sta::network_leaf_instance_count} count]} {
  set linked 0
  set message "no network is linked: $count (see the warnings above)"
}
if {!$linked} {
  puts "FAIL link: $message"
  exit 1
}
puts "linked $count cells"

# lane instances
# the lane must come from its netlist: its Liberty view is never read, so a lane instance
# that is not hierarchical here is unlinked
set lanes {}
if {$level eq "hse"} {
  set lanes [get_cells -filter "ref_name == hse_lane" *]
  set hierarchical 0
  foreach lane $lanes {
    if {![$lane is_leaf]} {
      incr hierarchical
    }
  }
  puts "lane instances: [llength $lanes], from the lane netlist: $hierarchical"
  if {[llength $lanes] != $lane_count || $hierarchical != $lane_count} {
    lappend failures "[expr {$lane_count - $hierarchical}] of $lane_count lane instances not linked to the lane netlist"
  }
}

# parasitics, the lane's once for each instance
if {$level eq "hse"} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
} else {
  read_spef $lane_spef
}

# unannotated drivers
# a driver that loads nothing (a tree's dummy load, an unread input) needs no parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set list partial
    continue
  }
  if {[string match "Found *" $line]} {
    set list unannotated
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend $list $name
    continue
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend $list $name
      break
    }
  }
  $connected finish
}
puts "loaded drivers without parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts "  $name"
}
puts "drivers with some loads missing from their parasitics: [llength $partial]"
foreach name [lrange $partial 0 9] {
  puts "  $name"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics"
}
if {[llength $partial]} {
  lappend failures "[llength $partial] drivers with some loads missing from their parasitics"
}

# constraints of the level for the mode, with the tree built
# the constraints leave scan_en free when HSE_FLOW_SDC says that the flow reads them, so it is
# cleared here and each mode holds scan_en as sign-off does
unset -nocomplain ::env(HSE_FLOW_SDC)
set ::clock_tree_built 1
# The port budgets refer to the mean arrival of the level's own registers (at_mean_arrival), which
# sign-off takes with the lanes and SRAMs as macros. Linked flat, the lanes' registers are leaf
# cells of the top and, with no database, the SRAMs are not known as macros, so the mean would take
# in 30,000 lane registers: on the seventh run it moved the reference 30 ps and failed paths that
# sign-off passes. Once the constraints have sourced sign-off's clock arrival helpers, their list of
# register latencies is filtered here to the top's own registers.
if {$level eq "hse"} {
  set ::flat_partitions [lmap lane $lanes {string cat [get_full_name $lane] /}]
  set ::flat_macros {fakeram_256x64 fakeram7_128x64}
  proc ::flat_own_latencies {{skip {}}} {
    set found [::clock_arrival::flat_all_latencies [concat $skip $::flat_macros]]
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set name [get_full_name $pin]
        foreach prefix $::flat_partitions {
          if {[string equal -length [string length $prefix] $prefix $name]} {
            dict unset found $clock $pin
            break
          }
        }
      }
    }
    return $found
  }
  rename ::source ::flat_source
  proc ::source {args} {
    set code [catch {uplevel 1 [list ::flat_source {*}$args]} result options]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::flat_all_latencies] eq ""} {
      rename ::clock_arrival::latencies ::clock_arrival::flat_all_latencies
      interp alias {} ::clock_arrival::latencies {} ::flat_own_latencies
      puts "mean clock arrival over the top's own registers, without the lanes' and the SRAMs'"
    }
    return -options $options $result
  }
}
read_sdc constraints/$level.$mode.sdc
if {$level eq "hse" && [info commands ::clock_arrival::flat_all_latencies] eq ""} {
  puts "FAIL the constraints did not source sign-off's clock arrival helpers (sdc.tcl)"
  exit 1
}
foreach clock {clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    puts [format "mean arrival of %s: %.1f ps" $clock [mean_clock_arrival $clock]]
  }
}
set_propagated_clock [all_clocks]

# lane boundary and lane registers
if {$level eq "hse"} {
  set boundary [get_pins -of_objects $lanes]
  set prefixes {}
  foreach lane $lanes {
    lappend prefixes "[get_full_name $lane]/"
  }
} else {
  set boundary [concat [all_inputs -no_clocks] [all_outputs]]
  set prefixes {""}
}
foreach side {clock_pins data_pins} {
  set lane_pins($side) {}
  foreach pin [all_registers -$side] {
    set name [get_full_name $pin]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend lane_pins($side) $pin
        break
      }
    }
  }
}

# worst paths over the boundary and inside a lane
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  puts "\n$check: worst paths over the lane boundary"
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded -fields {slew cap fanout hier_pins}
  puts "\n$check: worst paths anywhere"
  report_checks -path_delay $delay -group_path_count 10 -format end
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout hier_pins}
  puts "\n$check: worst paths inside a lane"
  report_checks -path_delay $delay -from $lane_pins(clock_pins) -to $lane_pins(data_pins) -group_path_count 10 -format end
  report_checks -path_delay $delay -from $lane_pins(clock_pins) -to $lane_pins(data_pins) -format full_clock_expanded -fields {slew cap fanout hier_pins}
}

# slack and totals
set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_slack [worst_slack -min]
set hold_total [total_negative_slack -min]
if {$setup_slack < 0} {
  lappend failures "setup slack [format %.1f $setup_slack] ps"
}
if {$hold_slack < 0} {
  lappend failures "hold slack [format %.1f $hold_slack] ps"
}

# peak memory
set memory 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> memory
}
close $status

puts "\nworst setup slack [format %.1f $setup_slack] ps, total [format %.1f $setup_total] ps"
puts "worst hold slack [format %.1f $hold_slack] ps, total [format %.1f $hold_total] ps"
puts "peak memory [format %.1f [expr {$memory / 1048576.0}]] GB"
foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "result %s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %.1f GB, %s" \
  $mode $corner $setup_slack $setup_total $hold_slack $hold_total [expr {$memory / 1048576.0}] $verdict]
puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
