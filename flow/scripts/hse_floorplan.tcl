set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc snap { value origin step } {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc put { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

proc width_of { inst } {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of { inst } {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc column_index { inst } {
  if { ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 700 "no index in the name of [$inst getName]"
  }
  return $index
}

proc bterm { name } {
  set term [[ord::get_db_block] findBTerm $name]
  if { $term == "NULL" } {
    utl::error FLW 701 "port $name not found"
  }
  return $term
}

# lanes, named by the top scan inputs that reach them
set lanes {}
for { set k 0 } { $k < 8 } { incr k } {
  set lane ""
  foreach iterm [[[bterm "scan_in\[[expr {2 * $k}]\]"] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "hse_lane" } {
      set lane [$iterm getInst]
    }
  }
  if { $lane == "" } {
    utl::error FLW 702 "no hse_lane behind scan_in\[[expr {2 * $k}]\]"
  }
  lappend lanes $lane
}

set stack_srams {}
set bank_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend stack_srams $inst }
    fakeram_256x64 { lappend bank_srams $inst }
  }
}
set stack_srams [lsort -command {apply {{a b} {expr {[column_index $a] - [column_index $b]}}}} $stack_srams]
set bank_srams [lsort -command {apply {{a b} {expr {[column_index $a] - [column_index $b]}}}} $bank_srams]
if { [llength $stack_srams] != 8 || [llength $bank_srams] != 5 } {
  utl::error FLW 703 "expected 8 stack and 5 record SRAMs, found [llength $stack_srams] and [llength $bank_srams]"
}

# lane row
# the lane pitch is a multiple of both the site width and the M7 track pitch, so the
# M7 straps of the grid fall on the same place in every lane
set lane_width [width_of [lindex $lanes 0]]
set lane_height [height_of [lindex $lanes 0]]
set pitch_step [expr {$site_width * 32}]
set lane_pitch [expr {round(($lane_width + 8.0) / $pitch_step) * $pitch_step}]
# the lane's pins lie on its own M5 tracks, so the lane must stand on the top's M5 track grid too:
# 6 nm off it, the router found no access point on any lane pin (DRT-0073)
set m5_pitch 0.048
set lane_left [expr {round(60.0 / $m5_pitch) * $m5_pitch}]
set lane_bottom [snap 9.0 $core_bottom $row_height]
set lane_top [expr {$lane_bottom + $lane_height}]
set east_edge [expr {$lane_left + 7 * $lane_pitch + $lane_width}]
if { $east_edge > $core_right || $lane_top > $core_top - 21.6 } {
  utl::error FLW 704 "lane row ($lane_width x $lane_height) does not fit the core"
}
for { set k 0 } { $k < 8 } { incr k } {
  put [lindex $lanes $k] [expr {$lane_left + $k * $lane_pitch}] $lane_bottom R0
}
utl::info FLW 705 [format "lanes %.3f x %.3f at pitch %.3f, channel %.3f, west end %.3f, east margin %.3f" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}] $lane_left \
  [expr {$die_width - $east_edge}]]
utl::info FLW 706 [format "south band %.3f, north band %.3f" $lane_bottom [expr {$die_height - $lane_top}]]

# SRAM pin access
# an SRAM's pins are 24 nm M4 stubs along one edge. The router reaches a stub only when it is
# centred on an M4 track (y) and on an M5 track (x), and no M5 supply strap stands over or next to
# the stubs: on the first routed top, the SRAMs placed on the site grid alone had 3,900 of 4,200
# routing violations at their pin edges (runs/top-routing.rst). Each SRAM is therefore moved by less
# than half a strap pitch so that its pin edge lies in the middle of the gap between two pairs of
# M5 straps of the grid (hse_pdn.tcl: VSS at 1.32 um + 2.7 um k, VDD 0.192 um east of it, both
# 0.12 um wide, so the gap runs from 1.632 to 4.02 um), with its stubs on the tracks.
set m4_track_offset 0.012
set m4_track_pitch 0.048
set m5_track_offset 0.012
set m5_track_pitch 0.048
set strap_pitch 2.7
set strap_gap_middle 2.826

# centre of the first M4 signal pin of a placed SRAM, in um
proc pin_centre { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "M4" } {
          set bbox [$iterm getBBox]
          return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}] \
            [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]]
        }
      }
    }
  }
  utl::error FLW 709 "no M4 signal pin on [$inst getName]"
}

# place an SRAM near (x, y), its pin edge in a strap gap and its stubs on the tracks; way_x and
# way_y (-1, 0 or 1) say which way it may move, so that it stays inside the core
proc put_sram { inst x y orient way_x way_y } {
  global m4_track_offset m4_track_pitch m5_track_offset m5_track_pitch strap_pitch strap_gap_middle
  put $inst $x $y $orient
  lassign [pin_centre $inst] pin_x pin_y
  set gaps [expr {($pin_x - $strap_gap_middle) / $strap_pitch}]
  set gap [expr {$way_x > 0 ? ceil($gaps) : ($way_x < 0 ? floor($gaps) : round($gaps))}]
  set target_x [expr {$strap_gap_middle + $gap * $strap_pitch}]
  set target_x [snap $target_x $m5_track_offset $m5_track_pitch]
  set tracks [expr {($pin_y - $m4_track_offset) / $m4_track_pitch}]
  set track [expr {$way_y > 0 ? ceil($tracks) : ($way_y < 0 ? floor($tracks) : round($tracks))}]
  set target_y [expr {$m4_track_offset + $track * $m4_track_pitch}]
  put $inst [expr {$x + $target_x - $pin_x}] [expr {$y + $target_y - $pin_y}] $orient
  lassign [pin_centre $inst] pin_x pin_y
  utl::info FLW 710 [format "%s at %.3f %.3f %s, pins at x %.3f" [$inst getName] \
    [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}] $orient $pin_x]
}

# stack SRAMs, against the north core edge at the east end of their lane's column with the pins
# facing the scheduler to their west
foreach sram $stack_srams lane $lanes {
  set x [expr {[[$lane getBBox] xMin] / double($dbu) + $lane_width - [width_of $sram]}]
  set y [expr {$core_top - [height_of $sram]}]
  put_sram $sram $x $y R0 0 -1
}

# record bank
# two columns, pins facing each other across the intake logic between them
set bank_width [width_of [lindex $bank_srams 0]]
set bank_height [height_of [lindex $bank_srams 0]]
set east_column [snap [expr {$lane_left - 8.0 - $bank_width}] $core_left $site_width]
# stacked SRAMs stand 0.192 um (four M4 tracks) apart: abutted, the wire to the lowest pin of the
# upper SRAM broke M4 spacing to the obstruction of the lower one (three violations left by the
# router at the bank, runs/top-routing.rst)
set bank_pitch [expr {$bank_height + 0.192}]
for { set part 0 } { $part < 5 } { incr part } {
  set sram [lindex $bank_srams $part]
  if { $part < 3 } {
    put_sram $sram $core_left [expr {$lane_bottom + $part * $bank_pitch}] MY 1 1
  } else {
    put_sram $sram $east_column [expr {$lane_bottom + ($part - 3) * $bank_pitch}] R0 0 1
  }
}

# column fences
# each lane's scheduler and item queue are fenced into the north band above the lane, west
# of its stack SRAM, found by the lane's own hierarchy prefix. The fences leave the feeder
# strip over the lanes, the channels and the SRAM halos open, because cells outside a
# group may not enter a fence. Each collector is fenced into the south band under its
# lane, because the status counters otherwise pull its link flops west, away from the
# stamp_ready pins.
set strip [expr {round(5.4 * $dbu)}]
set halo [expr {round(4.0 * $dbu)}]
for { set k 0 } { $k < 8 } { incr k } {
  set lane [lindex $lanes $k]
  set sram [lindex $stack_srams $k]
  set prefix [string range [$lane getName] 0 [string last . [$lane getName]]]
  set region [odb::dbRegion_create $block "column_$k"]
  odb::dbBox_create $region [[$lane getBBox] xMin] [expr {[[$lane getBBox] yMax] + $strip}] \
    [expr {[[$sram getBBox] xMin] - $halo}] [$core yMax]
  set group [odb::dbGroup_create $region "column_$k"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] == 0 && [string first collector $name] < 0 &&
      ![[$inst getMaster] isBlock] } {
      $group addInst $inst
    }
  }
  utl::info FLW 707 "column $k: [llength [$group getInsts]] cells fenced"

  set region [odb::dbRegion_create $block "collector_$k"]
  odb::dbBox_create $region [[$lane getBBox] xMin] [$core yMin] [[$lane getBBox] xMax] \
    [[$lane getBBox] yMin]
  set group [odb::dbGroup_create $region "collector_$k"]
  foreach inst [$block getInsts] {
    if { [string first "${prefix}u_collector" [$inst getName]] == 0 } {
      $group addInst $inst
    }
  }
  utl::info FLW 708 "collector $k: [llength [$group getInsts]] cells fenced"
}

# pins
proc pin_at { name layer x y size } {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

set vertical_track 0.048
set vertical_offset 0.012

# setup links, north edge over the west end
set setup_pins [concat rec_valid rec_ready [bits rec_data 320] work_valid work_ready [bits work_data 32]]
set x 2.0
foreach name $setup_pins {
  pin_at $name M5 [snap $x $vertical_offset $vertical_track] [expr {$die_height - 0.12}] {0.024 0.240}
  set x [expr {$x + 4 * $vertical_track}]
}

# stamp links, south edge, link k in bit order under lane k
for { set k 0 } { $k < 8 } { incr k } {
  set lane [lindex $lanes $k]
  set names [concat "stamp_valid\[$k\]" "stamp_ready\[$k\]" \
    [lrange [bits stamp_data 576] [expr {72 * $k}] [expr {72 * $k + 71}]]]
  set left [expr {[[$lane getBBox] xMin] / double($dbu) + 1.0}]
  set step [expr {($lane_width - 2.0) / [llength $names]}]
  for { set i 0 } { $i < [llength $names] } { incr i } {
    set x [expr {$left + ($i + 0.5) * $step}]
    pin_at [lindex $names $i] M5 [snap $x $vertical_offset $vertical_track] 0.12 {0.024 0.240}
  }
}

# clock, resets, AXI4-Lite and scan, west edge, clock level with the north band
set west_pins {clk rst_n axi_phase axi_rst_n}
foreach { port width } {s_axi_awaddr 12 s_axi_awvalid 1 s_axi_awready 1 s_axi_wdata 32
  s_axi_wstrb 4 s_axi_wvalid 1 s_axi_wready 1 s_axi_bresp 2 s_axi_bvalid 1 s_axi_bready 1
  s_axi_araddr 12 s_axi_arvalid 1 s_axi_arready 1 s_axi_rdata 32 s_axi_rresp 2 s_axi_rvalid 1
  s_axi_rready 1 scan_en 1 scan_in 16 scan_out 16} {
  if { $width == 1 } {
    lappend west_pins $port
  } else {
    lappend west_pins {*}[bits $port $width]
  }
}
set y [expr {$die_height - 6.0}]
set step [expr {($y - 6.0) / [llength $west_pins]}]
foreach name $west_pins {
  pin_at $name M4 0.12 [snap $y 0.012 0.048] {0.240 0.024}
  set y [expr {$y - $step}]
}
