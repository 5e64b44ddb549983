# Route patch of the final top: wire edits written out by hand, one route statement at a time, for
# a spot that the detailed router does not clean. The edits and the reason for each are in
# ROUTE_PATCH (flow/hse/route_patch.txt).
#
# The statements of each patched net are read from a DEF of the database written here, so that
# they are exactly the database's own; the net's wires are then written again from that list,
# without the removed statements and with the added ones, each statement a path of its own, as the
# DEF reader does. A DEF written afterwards must hold the same list, or the patch fails. It also
# fails when a net holds some of the statements to remove but not all, when a statement to add is
# on it already, and on any DEF route syntax that it does not read.
#
# The edits are written for one layout. A net that holds none of its statements to remove was routed
# otherwise (a layout rebuilt from changed inputs), and its edits are left out, with a line that says
# so; sign-off's routing and drc checks judge that layout as it is.
#
# Writes 6_1_fill.odb for the flow's final report and GDS, and the file route_patch.changed, when it
# edited a net; nothing when it left every net out. No cell moves or changes.

source $::env(SCRIPTS_DIR)/load.tcl

# one route statement in canonical form: "LAYER ( x y [ext] ) ( x y [ext] )" for a wire,
# "LAYER ( x y ) VIA" for a via, "LAYER ( x y ) RECT ( dx1 dy1 dx2 dy2 )" for a patch, with '*'
# replaced by the coordinate it repeats; anything else fails
proc ::route_statement_canonical {statement where} {
  set text [string map {( " ( " ) " ) "} $statement]
  set tokens [regexp -all -inline {\S+} $text]
  set point {\( (-?\d+) (-?\d+)(?: (-?\d+))? \)}
  set joined [join $tokens " "]
  if {[regexp "^(\\S+) $point \\( (-?\\d+|\\*) (-?\\d+|\\*)(?: (-?\\d+))? \\)\$" $joined -> \
         layer x1 y1 e1 x2 y2 e2]} {
    if {$x2 eq "*"} {
      set x2 $x1
    }
    if {$y2 eq "*"} {
      set y2 $y1
    }
    set first [expr {$e1 eq "" ? "( $x1 $y1 )" : "( $x1 $y1 $e1 )"}]
    set second [expr {$e2 eq "" ? "( $x2 $y2 )" : "( $x2 $y2 $e2 )"}]
    return "$layer $first $second"
  }
  if {[regexp "^(\\S+) $point RECT \\( (-?\\d+) (-?\\d+) (-?\\d+) (-?\\d+) \\)\$" $joined -> \
         layer x y e a b c d]} {
    if {$e ne ""} {
      error "route patch: $where: a patch rectangle at a point with an extension: $statement"
    }
    return "$layer ( $x $y ) RECT ( $a $b $c $d )"
  }
  if {[regexp "^(\\S+) $point (\\S+)\$" $joined -> layer x y e via]} {
    if {$e ne "" || ![regexp {^[A-Za-z_]\w*$} $via] || $via in {MASK RECT VIRTUAL TAPER STYLE}} {
      error "route patch: $where: route syntax not read here: $statement"
    }
    return "$layer ( $x $y ) $via"
  }
  error "route patch: $where: route syntax not read here: $statement"
}

# the route statements of a net in a DEF file, in canonical form
proc ::route_statements {def_file name} {
  set channel [open $def_file]
  set inside 0
  set section ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*-\s+(\S+)} $line -> found] && [string map {\\ ""} $found] eq $name} {
        set inside 1
      } else {
        continue
      }
    }
    append section " " [string trim $line]
    if {[regexp {;\s*$} $line]} {
      break
    }
  }
  close $channel
  if {!$inside} {
    error "route patch: net $name is not in $def_file"
  }
  set start [string first "+ ROUTED " $section]
  if {$start < 0} {
    error "route patch: net $name has no routed wires in $def_file"
  }
  set routes [string range $section [expr {$start + 9}] end]
  set routes [string trimright [string trim $routes] ";"]
  if {[regexp {\s\+\s} " $routes "]} {
    error "route patch: net $name has net attributes after its routes in $def_file, not read here"
  }
  set statements {}
  foreach statement [split [string map {" NEW " "\x01"} " [string trim $routes] "] "\x01"] {
    set statement [string trim $statement]
    if {$statement ne ""} {
      lappend statements [::route_statement_canonical $statement "net $name in $def_file"]
    }
  }
  return $statements
}

# the net's wires written again from canonical statements, each a path of its own
proc ::route_write_wires {net statements} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    set layer [$tech findLayer [lindex $statement 0]]
    if {$layer eq "NULL"} {
      error "route patch: no layer [lindex $statement 0] in the technology"
    }
    $encoder newPath $layer ROUTED
    if {[regexp {^\S+ \( (-?\d+) (-?\d+)(?: (-?\d+))? \) \( (-?\d+) (-?\d+)(?: (-?\d+))? \)$} $statement \
           -> x1 y1 e1 x2 y2 e2]} {
      if {$e1 eq ""} {
        $encoder addPoint $x1 $y1
      } else {
        $encoder addPoint $x1 $y1 $e1
      }
      if {$e2 eq ""} {
        $encoder addPoint $x2 $y2
      } else {
        $encoder addPoint $x2 $y2 $e2
      }
    } elseif {[regexp {^\S+ \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $statement \
                 -> x y a b c d]} {
      $encoder addPoint $x $y
      $encoder addRect $a $b $c $d
    } elseif {[regexp {^\S+ \( (-?\d+) (-?\d+) \) (\S+)$} $statement -> x y via_name]} {
      $encoder addPoint $x $y
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "route patch: no via $via_name in the technology or the design"
        }
        $encoder addVia $via
      }
    } else {
      error "route patch: statement not written here: $statement"
    }
  }
  $encoder end
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# the patch: net -> list of {action statement}
set patch [dict create]
set channel [open $::env(ROUTE_PATCH)]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(remove|add)\s+(.+)$} $line -> name action statement]} {
    error "route patch: line $line_number of $::env(ROUTE_PATCH) is not 'net remove|add statement'"
  }
  if {[$block findNet $name] eq "NULL"} {
    error "route patch: net $name (line $line_number) is not in the design"
  }
  dict lappend patch $name [list $action [::route_statement_canonical $statement "line $line_number"]]
}
close $channel
if {[dict size $patch] == 0} {
  error "route patch: $::env(ROUTE_PATCH) holds no edit"
}

set changed_flag $::env(RESULTS_DIR)/route_patch.changed
file delete -force $changed_flag
set before_def $::env(RESULTS_DIR)/route_patch_before.def
set after_def $::env(RESULTS_DIR)/route_patch_after.def
write_def $before_def
set expected [dict create]
dict for {name edits} $patch {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "route patch: $name is a supply net"
  }
  set statements [::route_statements $before_def $name]
  set count [llength $statements]
  set removes 0
  set found 0
  set adds 0
  set present 0
  foreach edit $edits {
    lassign $edit action statement
    if {$action eq "remove"} {
      incr removes
    } else {
      incr adds
    }
    if {$statement in $statements} {
      incr [expr {$action eq "remove" ? "found" : "present"}]
    }
  }
  if {$removes > 0 && $found == 0} {
    if {$adds > 0 && $present == $adds} {
      puts "route patch: $name holds the patched wires already, and its edits are left out"
    } else {
      puts "route patch: $name holds none of its $removes statements to remove; this layout routed it otherwise, and its edits are left out"
    }
    continue
  }
  foreach edit $edits {
    lassign $edit action statement
    set index [lsearch -exact $statements $statement]
    if {$action eq "remove"} {
      if {$index < 0} {
        error "route patch: $name has no statement '$statement' to remove"
      }
      set statements [lreplace $statements $index $index]
    } else {
      if {$index >= 0} {
        error "route patch: $name already has the statement '$statement' to add"
      }
      lappend statements $statement
    }
    puts "route patch: $name $action $statement"
  }
  ::route_write_wires $net $statements
  dict set expected $name [lsort $statements]
  puts "route patch: $name written again, $count statements before, [llength $statements] after"
}

write_def $after_def
dict for {name statements} $expected {
  set written [lsort [::route_statements $after_def $name]]
  if {$written ne $statements} {
    error "route patch: the wires written for $name do not read back as the patched list"
  }
  puts "route patch: $name reads back as the patched list"
}
file delete $before_def $after_def
if {[dict size $expected] == 0} {
  puts "route patch: no net edited, the layout is left as it is"
  exit 0
}
if {![design_is_routed]} {
  error "route patch: the top has unrouted nets after the patch"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set channel [open $changed_flag w]
puts $channel "written by flow/scripts/hse_route_patch.tcl"
close $channel
