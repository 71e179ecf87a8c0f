# ============================================================================
# pins.tcl : pin rows along one edge of the die
# ============================================================================

# Port names that match the regular expressions, in their order and each
# bus from bit 0 up.
proc pin_bits { block patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if { [regexp $pattern $name] && [lsearch -exact $names $name] < 0 } {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Places pins side by side on one edge, centred on a coordinate along it
# (um) and a pitch apart. West and east use a horizontal layer, south and
# north a vertical one.
proc place_pin_line { names edge layer center pitch } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_max [expr { double([$die xMax]) / $dbu }]
  set y_max [expr { double([$die yMax]) / $dbu }]
  set start [expr { $center - $pitch * ([llength $names] - 1) / 2.0 }]

  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $position] ; set size {0.24 0.024} }
      east  { set location [list $x_max $position] ; set size {0.24 0.024} }
      south { set location [list $position 0.0] ; set size {0.024 0.24} }
      north { set location [list $position $y_max] ; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  return [list $start [expr { $position - $pitch }]]
}
