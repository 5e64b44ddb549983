# Pin access of the SRAMs, on a database with its power grid: every M4 signal pin of an SRAM must be
# centred on an M4 track and an M5 track, and no M5 supply shape may come within 0.5 um of it in x
# over its height (hse_floorplan.tcl, put_sram). Sourced by the flow after the grid is built; it
# stops the flow on the first SRAM that breaks a rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.5 * $dbu)}]

# M5 supply shapes as x ranges with their y ranges
set supply {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend supply [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $supply]} {
  utl::error FLW 720 "no M5 supply shapes: the SRAM pin check needs the power grid"
}

set checked 0
set failures {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr checked
    if {($y - 12) % 48 != 0 || ($x - 12) % 48 != 0} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the M4 or M5 track grid"
      break
    }
    foreach shape $supply {
      lassign $shape x0 x1 y0 y1
      if {$y1 >= [$box yMin] && $y0 <= [$box yMax] && $x1 + $clearance > [$box xMin] && $x0 - $clearance < [$box xMax]} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName]: an M5 supply shape at x [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] is within 0.5 um"
        break
      }
    }
  }
}
if {!$checked} {
  utl::error FLW 721 "no SRAM signal pin found"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 722 "[llength $failures] SRAM pin access failures among $checked pins"
}
puts "SRAM pin access: $checked pins on the M4 and M5 tracks and clear of M5 supply"
