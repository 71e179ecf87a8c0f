# ============================================================================
# mirror.tcl : cell mirroring for wire length in a fixed order
# ============================================================================

# The tool's optimize_mirroring visits nets in the order of their database
# pointers and breaks ties of wire length in that order, so two builds of
# one database can mirror different cells. This takes the same greedy
# steps in an order fixed by wire length and name: nets from the longest,
# and in each the cells with a pin on its bounding box. A cell is mirrored
# about its y axis where that does not lengthen its nets.

proc mirror_net_length { net } {
  set box [$net getTermBBox]
  return [expr { [$box dx] + [$box dy] }]
}

proc mirror_flip { orient } {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_cells { { max_pins 100 } } {
  set block [ord::get_db_block]

  # Nets that count
  set lengths [dict create]
  set order {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] > $max_pins } {
      continue
    }
    set length [mirror_net_length $net]
    dict set lengths $net $length
    lappend order [list $length [$net getName] $net]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -index 1 $order]]

  # Cells with a pin on a net's bounding box
  set seen [dict create]
  set candidates {}
  foreach entry $order {
    set net [lindex $entry 2]
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [dict exists $seen $inst] || ![[$inst getMaster] isCore] || [$inst isFixed] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        continue
      }
      if { $x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax] } {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  # Greedy flips
  set before_total 0
  dict for {net length} $lengths {
    incr before_total $length
  }
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $lengths $net] } {
        lappend nets $net
      }
    }
    if { ![llength $nets] } {
      continue
    }
    set before 0
    foreach net $nets {
      incr before [dict get $lengths $net]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_flip $orient]
    set after 0
    set updated {}
    foreach net $nets {
      set length [mirror_net_length $net]
      incr after $length
      lappend updated $net $length
    }
    if { $after > $before } {
      $inst setLocationOrient $orient
    } else {
      dict for {net length} $updated {
        dict set lengths $net $length
      }
      incr mirrored
    }
  }

  set after_total 0
  dict for {net length} $lengths {
    incr after_total $length
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 980 [format "mirror: %d of %d candidates mirrored, wire length %.1f to %.1f um" \
    $mirrored [llength $candidates] [expr { double($before_total) / $dbu }] [expr { double($after_total) / $dbu }]]
}
