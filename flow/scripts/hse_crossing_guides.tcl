# Route guides of the lane crossings on upper layers (ECO_CROSSING_LAYERS=1, third round of the routed
# ECO of the top, hse_eco.tcl).
#
# A net whose driver sits in one band (south of the lane row or north of it) and one of whose loads
# sits in the other runs past the lane row, 118 um, where the lanes block M1 to M6 and the channels
# between them hold no row. The global route gives such a net an M3 column in a channel and M2 runs
# along the bands, and every detailed route of the whole top keeps to those guides. On the twelfth
# run's third round net7626 read 370.7 ps of slew at SS with a BUFx10 driver: 3.73 kohm on 119 um of
# M3 up the channel west of lane 7, 1.62 kohm on 54 um of M2 in the bands, 34.2 fF (6_final.spef of
# that round). Per micron, M7 has about a third of M3's resistance and M4 less than half of M2's
# (the platform's layer RC). So each such net's guides are rewritten before the detailed route:
#
# - a vertical M3 or M5 guide longer than ECO_CROSSING_PROMOTE_UM goes to M7, widened by three gcells on
#   each side, so that the nets that shared one M3 column can spread over the M7 tracks and step
#   round the supply's M7 straps (a pair is 1.18 um wide, two gcells);
# - a horizontal M2 guide longer than ECO_CROSSING_PROMOTE_UM goes to M4, widened by one gcell;
# - wherever another guide of the net (a pin, a branch, a via) meets a moved guide, via guides join
#   the old layer to the new one at that gcell, with a plain guide on each layer of the step, the
#   last one widened as the moved guide, so that every connection that the global route made is
#   kept.
#
# Guides are read by the detailed router from the database; the global router's own usage is not
# changed, and no other net's guides are touched.

proc ::crossing_guides_bands {} {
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
    error "crossing guides: no hse_lane instance in the database"
  }
  return [list $low $high]
}

proc ::crossing_guides_band {y low high} {
  if {$y < $low} {
    return south
  } elseif {$y > $high} {
    return north
  }
  return lane
}

# the signal nets driven by a cell in one band with a load in the other
proc ::crossing_guides_nets {} {
  lassign [::crossing_guides_bands] low high
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_band ""
    set load_bands {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set band [::crossing_guides_band [lindex [$inst getLocation] 1] $low $high]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver_band $band
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend load_bands $band
      }
    }
    if {$driver_band eq "" || $driver_band eq "lane"} {
      continue
    }
    foreach band $load_bands {
      if {$band ne "lane" && $band ne $driver_band} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# x ranges of the supply's wires on one layer
proc ::crossing_guides_supply {layer_name} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend ranges [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  return $ranges
}

proc ::crossing_guides_overlaps {ranges x0 x1} {
  foreach range $ranges {
    if {[lindex $range 0] < $x1 && [lindex $range 1] > $x0} {
      return 1
    }
  }
  return 0
}

# rewrites the guides of every lane crossing; returns the number of guides moved
proc ::crossing_guides {promote_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set gx [lsort -integer [$grid getGridX]]
  set gcell [expr {[lindex $gx 1] - [lindex $gx 0]}]
  set die [$block getDieArea]
  set promote [expr {round($promote_um * $dbu)}]
  set order {M1 M2 M3 M4 M5 M6 M7}
  foreach name $order {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL"} {
      error "crossing guides: no layer $name in the technology"
    }
  }
  set m7_supply [::crossing_guides_supply M7]
  if {[llength $m7_supply] == 0} {
    error "crossing guides: the supply has no M7 wires, which this stage expects"
  }
  set nets [::crossing_guides_nets]
  set moved_total 0
  set to_m7 0
  set on_strap 0
  set to_m4 0
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    if {[llength $guides] == 0} {
      error "crossing guides: [$net getName] has no route guides"
    }
    # the moves: index -> new layer, widened box, and the widening of the layer under it at the
    # joins (in x for M7, in y for M4), so that the router can step round the supply's straps
    set moves [dict create]
    set index 0
    foreach guide $guides {
      lassign $guide name via x0 y0 x1 y1
      if {$via eq $name && $name in {M3 M5} && $y1 - $y0 > $promote} {
        set wx0 [expr {max([$die xMin], $x0 - 3 * $gcell)}]
        set wx1 [expr {min([$die xMax], $x1 + 3 * $gcell)}]
        dict set moves $index [list M7 $wx0 $y0 $wx1 $y1 x $wx0 $wx1]
        if {[::crossing_guides_overlaps $m7_supply $x0 $x1]} {
          incr on_strap
        }
        incr to_m7
      } elseif {$via eq $name && $name eq "M2" && $x1 - $x0 > $promote} {
        set wy0 [expr {max([$die yMin], $y0 - $gcell)}]
        set wy1 [expr {min([$die yMax], $y1 + $gcell)}]
        dict set moves $index [list M4 $x0 $wy0 $x1 $wy1 y $wy0 $wy1]
        incr to_m4
      }
      incr index
    }
    if {[dict size $moves] == 0} {
      continue
    }
    # where another guide meets a moved one: a via guide for each layer step from the old layer to
    # the new one, and a plain guide on the old layer and each one between (the old guide's other
    # gcells are given up, but a pin or a branch that met it keeps its layer there)
    set stacks [dict create]
    dict for {moved target} $moves {
      lassign [lindex $guides $moved] from - mx0 my0 mx1 my1
      lassign $target to - - - - axis w0 w1
      set low_at [lsearch -exact $order $from]
      set high_at [lsearch -exact $order $to]
      set index 0
      foreach guide $guides {
        if {$index != $moved} {
          lassign $guide - - x0 y0 x1 y1
          set ix0 [expr {max($x0, $mx0)}]
          set iy0 [expr {max($y0, $my0)}]
          set ix1 [expr {min($x1, $mx1)}]
          set iy1 [expr {min($y1, $my1)}]
          if {$ix0 < $ix1 && $iy0 < $iy1} {
            for {set at $low_at} {$at < $high_at} {incr at} {
              set lower [lindex $order $at]
              set upper [lindex $order [expr {$at + 1}]]
              dict set stacks [list $lower $upper $ix0 $iy0 $ix1 $iy1] 1
              if {$at == $high_at - 1 && $axis eq "x"} {
                dict set stacks [list $lower $lower $w0 $iy0 $w1 $iy1] 1
              } elseif {$at == $high_at - 1} {
                dict set stacks [list $lower $lower $ix0 $w0 $ix1 $w1] 1
              } else {
                dict set stacks [list $lower $lower $ix0 $iy0 $ix1 $iy1] 1
              }
            }
          }
        }
        incr index
      }
    }
    $net clearGuides
    set index 0
    foreach guide $guides {
      lassign $guide name via x0 y0 x1 y1 congested jumper term
      if {[dict exists $moves $index]} {
        lassign [dict get $moves $index] target x0 y0 x1 y1
        odb::dbGuide_create $net $layer($target) $layer($target) [odb::new_Rect $x0 $y0 $x1 $y1] 0
        incr moved_total
      } else {
        set new [odb::dbGuide_create $net $layer($name) [expr {$via eq "" ? "NULL" : $layer($via)}] \
          [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $term
      }
      incr index
    }
    foreach stack [dict keys $stacks] {
      lassign $stack from to x0 y0 x1 y1
      odb::dbGuide_create $net $layer($from) $layer($to) [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  puts "crossing guides: [llength $nets] nets run from one band to the other; $moved_total guides moved ($to_m7 M3 and M5 columns to M7, $on_strap of them under an M7 strap of the supply, $to_m4 M2 runs to M4)"
  return $moved_total
}
