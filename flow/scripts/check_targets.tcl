set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc config_value {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

proc read_report {file} {
  if {![file exists $file]} {
    fail "missing report $file"
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: 58% of the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
puts [format "utilization        %.1f%%" $utilization]
if {abs($utilization - 58.0) > 1.5} {
  fail [format "utilization %.1f%% is not 58%% within 1.5 points" $utilization]
}

# pin sides and layers
set north {clk rst scan_en scan_in* scan_out* coef_* node_* resp_*}
set south {stamp_* hold}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $north {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr counted
      set layer [[$box getTechLayer] getName]
      if {[scan $layer M%d level] != 1 || $level > 6} {
        fail "port $name is on $layer, above M6"
      }
      if {$side eq "north" && [$box yMax] != [$die yMax]} {
        fail "port $name is not on the north edge"
      }
      if {$side eq "south" && [$box yMin] != [$die yMin]} {
        fail "port $name is not on the south edge"
      }
    }
  }
}
puts "pin shapes         $counted"
if {$counted == 0} {
  fail "no pin shapes"
}

# coefficient pins run west to east in bit order
set last -1
for {set bit 0} {$bit < 160} {incr bit} {
  set bterm [$block findBTerm "coef_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    fail "no port coef_data\[$bit\]"
    break
  }
  set x [[lindex [$bterm getBPins] 0] getBBox]
  set x [$x xMin]
  if {$x <= $last} {
    fail "coef_data\[$bit\] is not east of the bit before it"
    break
  }
  set last $x
}

# routing layers of the flow
set lane_top [config_value $::env(TARGET_CONFIG) MAX_ROUTING_LAYER]
if {$lane_top ne "M6"} {
  fail "lane MAX_ROUTING_LAYER is '$lane_top', not M6"
}
if {[info exists ::env(TOP_CONFIG)]} {
  set top_layer [config_value $::env(TOP_CONFIG) MAX_ROUTING_LAYER]
  if {$top_layer ne "M7"} {
    fail "top MAX_ROUTING_LAYER is '$top_layer', not M7"
  }
  set die_area [config_value $::env(TOP_CONFIG) DIE_AREA]
  if {[llength $die_area] == 4} {
    lassign $die_area x0 y0 x1 y1
    set ratio [expr {($x1 - $x0) / double($y1 - $y0)}]
    puts [format "top die            %.2f x %.2f um, %.3f:1" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio]
    if {abs($ratio - 4.0) > 0.02} {
      fail [format "top die is %.3f:1, not 4:1" $ratio]
    }
  } else {
    fail "top DIE_AREA is not set"
  }
}

# scan: every flop is a scan flop on one of two chains
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
set chains 0
set chained 0
foreach line [split [read_report $::env(TARGET_REPORTS)/scan_chains.rpt] \n] {
  if {[regexp {^([0-9]+)\s+([0-9]+)\s+} $line -> chain flops]} {
    incr chains
    incr chained $flops
  }
}
puts "scan chains        $chains, $chained of $scan_flops flops"
if {$chains != 2} {
  fail "$chains scan chains, not 2"
}
if {$chained != $scan_flops || $scan_flops == 0} {
  fail "$chained flops on chains, $scan_flops scan flops placed"
}

# sliced registers stay on their columns: the slice script sets each sliced register firm on its
# target before global placement (SLICE_TARGETS_DB, 3_1_place_gp_skip_io.odb), and in TARGET_DB
# each must still be firm at that location
proc sliced_registers {block patterns} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach entry $patterns {
      if {[regexp -- [lindex $entry 0] $name]} {
        dict set found $name [list {*}[$inst getLocation] [$inst getPlacementStatus]]
        break
      }
    }
  }
  return $found
}
source $::env(LANE_SLICES)
if {![file readable $::env(SLICE_TARGETS_DB)]} {
  fail "cannot read $::env(SLICE_TARGETS_DB)"
} else {
  set targets_db [odb::dbDatabase_create]
  odb::read_db $targets_db $::env(SLICE_TARGETS_DB)
  set targets [sliced_registers [[$targets_db getChip] getBlock] $slice_patterns]
  set now [sliced_registers $block $slice_patterns]
  set off 0
  set moved 0
  set loose 0
  set missing 0
  set worst 0.0
  dict for {name target} $targets {
    lassign $target x y status
    if {$status ne "FIRM"} {
      fail "sliced register $name is not firm in $::env(SLICE_TARGETS_DB)"
    }
    if {![dict exists $now $name]} {
      incr missing
      continue
    }
    lassign [dict get $now $name] now_x now_y now_status
    if {$now_status ne "FIRM"} {
      incr loose
    }
    if {$now_x != $x} {
      incr off
    } elseif {$now_y != $y} {
      incr moved
    }
    set worst [expr {max($worst, (abs($now_x - $x) + abs($now_y - $y)) / double($dbu))}]
  }
  set sliced [dict size $targets]
  puts [format "sliced registers   %d, %d off their column, %d moved along it, %d not firm, %d missing (worst %.3f um)" \
    $sliced $off $moved $loose $missing $worst]
  if {$sliced == 0} {
    fail "no sliced register in $::env(SLICE_TARGETS_DB)"
  }
  if {$off || $moved || $loose || $missing} {
    fail "$off of $sliced sliced registers are off their column, $moved moved along it, $loose not firm, $missing missing"
  }
}

if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL $text"
  }
  exit 1
}
puts "targets met"
