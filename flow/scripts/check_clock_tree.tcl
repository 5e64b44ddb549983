set skew_limit 45.0
set balance_limit 30.0
# the plan's bound for the top's port registers (Kimono-HSE architecture, clocks; design review R6)
set port_limit 30.0
set failures {}

# slow corner libraries and the design
source $::env(CLOCK_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
puts "database           $::env(CLOCK_DB)"
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics         $::env(CLOCK_SPEF)"
} else {
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
  puts "parasitics         estimated from placement, no SPEF given"
}

# functional mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# func mode holds scan_en at 0, which the SDC leaves free when read with the flow's variables; free,
# it would make every register a port register
if {[llength [get_ports -quiet scan_en]]} {
  set_case_analysis 0 [get_ports scan_en]
}

# the arrival of a rising clock midway between early and late, so that the derates cancel
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# own flops of clk, lock-up latches and flops of the gated axi_clk left out
set times {}
set unreached 0
set others 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    incr others
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    incr unreached
  } else {
    lappend times $time
  }
}
puts "registers          [llength $times] on clk, $others on other clocks and not measured"
if {$unreached} {
  lappend failures "$unreached register clock pins of clk have no arrival"
}
if {![llength $times]} {
  lappend failures "no register arrival of clk"
  set times 0.0
}
set minimum [tcl::mathfunc::min {*}$times]
set maximum [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$maximum - $minimum}]
puts [format "insertion min      %.1f ps" $minimum]
puts [format "insertion mean     %.1f ps" $mean]
puts [format "insertion max      %.1f ps" $maximum]

set lanes [get_cells -quiet -filter "ref_name == hse_lane" *]
if {![llength $lanes]} {
  puts [format "skew               %.1f ps (limit %.0f ps)" $skew $skew_limit]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
  }
} else {
  puts [format "skew               %.1f ps" $skew]

  # lane insertion from the clock tree paths of the lane's timing view, the one the top is timed with
  if {[file normalize $::env(CLOCK_LANE_LIB)] ni [lmap lib $::env(SLOW_LIB_FILES) {file normalize $lib}]} {
    lappend failures "lane view $::env(CLOCK_LANE_LIB) is not among the libraries the top is timed with"
  }
  set channel [open $::env(CLOCK_LANE_LIB)]
  set view [read $channel]
  close $channel
  puts "lane view          $::env(CLOCK_LANE_LIB)"
  set start [string first {pin("clk")} $view]
  set clock_pin [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
  set pattern {_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
  if {![regexp {time_unit\s*:\s*"1ps"} $view]} {
    lappend failures "lane view is not in ps"
  } elseif {$start < 0 || ![regexp min$pattern $clock_pin -> early] || ![regexp max$pattern $clock_pin -> late]} {
    lappend failures "lane view gives no clock tree path at clk"
  } else {
    set lane_insertion [expr {($early + $late) / 2.0}]
    puts [format "lane insertion     %.1f ps, midway between %.1f and %.1f" $lane_insertion $early $late]

    # each lane's mean arrival, tap plus insertion, against the top's mean
    foreach lane $lanes {
      set name [get_full_name $lane]
      set tap [arrival [get_pins -of_objects $lane -filter "lib_pin_name == clk"]]
      if {$tap eq ""} {
        lappend failures "$name clk has no arrival"
        continue
      }
      set offset [expr {$tap + $lane_insertion - $mean}]
      puts [format "tap                %.1f ps, lane mean %.1f ps, %+.1f ps from the top (limit %.0f ps), %s" \
        $tap [expr {$tap + $lane_insertion}] $offset $balance_limit $name]
      if {abs($offset) > $balance_limit} {
        lappend failures [format "%s arrives %+.1f ps from the top's mean, over %.0f ps" $name $offset $balance_limit]
      }
    }
  }
}

# at the top: each register that a data port reaches or that reaches an output port, against the
# mean of the top's registers
if {[llength $lanes]} {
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
  set port_instances [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set port_instances [get_full_name [$pin instance]] 1
    }
  }
  set port_count 0
  set port_over 0
  set port_worst 0.0
  set port_worst_pin ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]
        || ![dict exists $port_instances [get_full_name [$pin instance]]]
        || [get_property [$pin instance] ref_name] eq "hse_lane"} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    incr port_count
    set offset [expr {$time - $mean}]
    if {abs($offset) > $port_limit} {
      incr port_over
    }
    if {abs($offset) > abs($port_worst)} {
      set port_worst $offset
      set port_worst_pin [get_full_name $pin]
    }
  }
  puts [format "port registers     %d on clk, worst %+.1f ps from the mean at %s, %d over %.0f ps" \
    $port_count $port_worst $port_worst_pin $port_over $port_limit]
  if {$port_count == 0} {
    lappend failures "no port register of clk found"
  } elseif {$port_over} {
    lappend failures [format "%d port registers of clk lie over %.0f ps from the mean, worst %+.1f ps at %s" \
      $port_over $port_limit $port_worst $port_worst_pin]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS clock tree"
