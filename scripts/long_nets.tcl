# ============================================================================
# long_nets.tcl : gmu long and deeply buffered nets with slack
# ============================================================================

# A logical net starts at a driver that is no repeater (a top input port, a
# partition output pin or a cell whose Liberty function is neither buffer
# nor inverter) and is followed through the repeaters to its final sinks
# (other cells' inputs, partition input pins and output ports). Clock and
# supply nets are left out. A net is listed when the bounding box of all
# pins of its tree is wider or taller than a third of the die, or when a
# path from the driver to a sink passes more than four repeaters. Its slack
# is the worst setup slack of the paths through the driver pin at the slow
# corner in the functional mode, in ps. A net whose sinks are all scan data
# or enable pins is marked shift, one with both kinds func+shift. The
# reach is the driver's distance to its farthest sink, and the offset its
# distance from the middle of its sinks' bounding box, both Manhattan.

set odb_file    $::env(LONG_NETS_ODB)
set spef_file   $::env(LONG_NETS_SPEF)
set output_dir  $::env(LONG_NETS_DIR)
foreach file [list $odb_file $spef_file $::env(LONG_NETS_SDC)] {
  if { ![file isfile $file] } {
    error "long nets: $file not found"
  }
}
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# Only the slow Liberty is loaded, so every slack is the slow corner's
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file

# A SPEF of another database is read with a warning for every net or pin
# that it names and the database lacks, and those nets would be timed
# without wires
utl::teeStringBegin
read_spef $spef_file
set spef_warnings [llength [regexp -all -inline {WARNING STA-\d+} [utl::teeStringEnd]]]
if { $spef_warnings } {
  error "long nets: $spef_file does not match $odb_file ($spef_warnings warnings)"
}
set ::scan_en_held 0
set ::clock_tree_built 1
read_sdc $::env(LONG_NETS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set width_limit  [expr { $die_width / 3.0 }]
set height_limit [expr { $die_height / 3.0 }]
set depth_limit  4

# The partition column starts at the ingress strip's east edge and ends at
# the east region
set west_edge $::env(LANE_COLUMN_X)
set east_edge [expr { $west_edge + double([[[ord::get_db] findMaster gmu_lane] getWidth]) / $dbu }]

# ----------------------------------------------------------------------------
# Repeater masters
# ----------------------------------------------------------------------------

set repeaters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $repeaters $name] } {
    continue
  }
  set is_repeater 0
  if { ![$master isBlock] } {
    set cell [get_lib_cells -quiet */$name]
    if { [llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      set is_repeater 1
    }
  }
  dict set repeaters $name $is_repeater
}
utl::info FLW 980 "long nets: [dict size [dict filter $repeaters value 1]] repeater masters"

proc is_repeater { inst } {
  return [dict get $::repeaters [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Pin shapes' center, or the cell's center for a pin without shapes
proc pin_location { pin } {
  if { [string match *dbBTerm* $pin] } {
    return [box_center [$pin getBBox]]
  }
  lassign [$pin getAvgXY] found x y
  if { !$found } {
    return [box_center [[$pin getInst] getBBox]]
  }
  return [list $x $y]
}

proc pin_name { pin } {
  if { [string match *dbBTerm* $pin] } {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Scan data and enable inputs of the scan flops and partitions, and the
# top's scan ports
proc is_scan_sink { pin } {
  if { [string match *dbBTerm* $pin] } {
    return [string match scan_* [$pin getName]]
  }
  set master [[$pin getInst] getMaster]
  set terminal [[$pin getMTerm] getName]
  if { [$master isBlock] } {
    return [string match scan_* $terminal]
  }
  return [expr { [string match SDF* [$master getName]] && $terminal in {SI SE} }]
}

proc net_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      lappend drivers $bterm
    }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set faults {}
set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set drivers [net_drivers $net]
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { [llength $drivers] == 0 } {
    if { $pins > 0 } {
      lappend faults "[$net getName] has $pins pins and no driver"
    }
    continue
  }
  if { [llength $drivers] > 1 } {
    lappend faults "[$net getName] has [llength $drivers] drivers"
    continue
  }
  set driver [lindex $drivers 0]
  if { [string match *dbITerm* $driver] && [is_repeater [$driver getInst]] } {
    continue
  }
  lappend roots $net
}

# Each tree is walked breadth first from its root net. A repeater reached
# twice means the tree can't be traced, and so does one with an open output
# unless it is one of the clock trees' dummy loads (clkload*).
set visited [dict create]
set trees {}
foreach root $roots {
  set driver [lindex [net_drivers $root] 0]
  set clock [expr { [$root getSigType] == "CLOCK" }]
  set sinks 0
  set scan_sinks 0
  set repeater_count 0
  set depth 0
  set x_min {}
  set sink_box {}
  set reach 0
  lassign [pin_location $driver] driver_x driver_y
  set open_repeaters {}
  set queue [list [list $root 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net level
    if { [$net getSigType] == "CLOCK" } {
      set clock 1
    }
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      lassign [pin_location $pin] x y
      if { $x_min == {} } {
        lassign [list $x $x $y $y] x_min x_max y_min y_max
      }
      set x_min [expr { min($x_min, $x) }]
      set x_max [expr { max($x_max, $x) }]
      set y_min [expr { min($y_min, $y) }]
      set y_max [expr { max($y_max, $y) }]
      if { [string match *dbBTerm* $pin] } {
        if { [$pin getIoType] == "OUTPUT" } {
          incr sinks
          incr scan_sinks [is_scan_sink $pin]
          set depth [expr { max($depth, $level) }]
          set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
          lappend sink_box $x $y
        }
        continue
      }
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { ![is_repeater $inst] } {
        incr sinks
        incr scan_sinks [is_scan_sink $pin]
        set depth [expr { max($depth, $level) }]
        set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
        lappend sink_box $x $y
        continue
      }
      set name [$inst getName]
      if { [dict exists $visited $name] } {
        lappend faults "repeater $name is reached from [pin_name $driver] and [dict get $visited $name]"
        continue
      }
      dict set visited $name [pin_name $driver]
      incr repeater_count
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        lappend open_repeaters $name
        continue
      }
      lappend queue [list [$output getNet] [expr { $level + 1 }]]
    }
  }
  if { $clock } {
    continue
  }
  foreach name $open_repeaters {
    lappend faults "repeater $name on the tree of [pin_name $driver] has no output net"
  }
  set sta_pin [sta::find_pin [pin_name $driver]]
  if { $sta_pin == "NULL" || $sta_pin == "" } {
    lappend faults "driver [pin_name $driver] is not known to the timer"
    continue
  }
  if { [sta::is_clock $sta_pin] } {
    continue
  }
  # Distance from the driver to the middle of its sinks' bounding box
  set offset 0
  if { [llength $sink_box] } {
    set xs [lsort -integer [lmap {x y} $sink_box { set x }]]
    set ys [lsort -integer [lmap {x y} $sink_box { set y }]]
    set middle_x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2.0 }]
    set middle_y [expr { ([lindex $ys 0] + [lindex $ys end]) / 2.0 }]
    set offset [expr { abs($driver_x - $middle_x) + abs($driver_y - $middle_y) }]
  }
  lappend trees [dict create net [$root getName] driver $driver sta_pin $sta_pin sinks $sinks \
    scan_sinks $scan_sinks repeaters $repeater_count depth $depth \
    reach [expr { double($reach) / $dbu }] offset [expr { double($offset) / $dbu }] \
    width [expr { double($x_max - $x_min) / $dbu }] height [expr { double($y_max - $y_min) / $dbu }]]
}

# Every repeater with a driven input must belong to exactly one tree
foreach inst [$block getInsts] {
  if { ![is_repeater $inst] || [dict exists $visited [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend faults "repeater [$inst getName] is on no traced tree"
    }
  }
}

if { [llength $faults] } {
  foreach fault [lrange $faults 0 19] {
    puts "long nets: $fault"
  }
  error "long nets: [llength $faults] faults in the trees, which can't be traced"
}
utl::info FLW 981 "long nets: [llength $trees] signal trees, [dict size $visited] repeaters traced"

# ----------------------------------------------------------------------------
# Listed nets and their slack
# ----------------------------------------------------------------------------

set rows {}
foreach tree $trees {
  set reasons {}
  if { [dict get $tree width] > $width_limit } {
    lappend reasons wide
  }
  if { [dict get $tree height] > $height_limit } {
    lappend reasons tall
  }
  if { [dict get $tree depth] > $depth_limit } {
    lappend reasons deep
  }
  if { ![llength $reasons] } {
    continue
  }

  set driver [dict get $tree driver]
  lassign [pin_location $driver] x y
  set x [expr { double($x) / $dbu }]
  set y [expr { double($y) / $dbu }]
  if { [string match *dbBTerm* $driver] } {
    set master port
  } else {
    set master [[[$driver getInst] getMaster] getName]
  }
  if { $x < $west_edge } {
    set region west
  } elseif { $x <= $east_edge } {
    set region column
  } else {
    set region east
  }

  set sinks [dict get $tree sinks]
  set scan_sinks [dict get $tree scan_sinks]
  if { $sinks > 0 && $scan_sinks == $sinks } {
    set mode shift
  } elseif { $scan_sinks > 0 } {
    set mode func+shift
  } else {
    set mode func
  }

  # The pin's slack_max property differs from report_checks by tens of ps
  # on this design and reads -650 ps on scan_en, which case analysis holds,
  # so the paths through the pin are searched instead
  set slack untimed
  foreach path_end [find_timing_paths -through [dict get $tree sta_pin] -path_delay max -group_path_count 1] {
    set path_slack [get_property $path_end slack]
    if { ![string is double -strict $path_slack] } {
      error "long nets: slack '$path_slack' through [pin_name $driver] is not a number"
    }
    if { $slack == "untimed" || $path_slack < $slack } {
      set slack $path_slack
    }
  }
  if { $slack != "untimed" } {
    set slack [format %.2f $slack]
  }
  lappend rows [list [dict get $tree net] [pin_name $driver] $master [format %.2f $x] [format %.2f $y] \
    $region $mode $sinks [dict get $tree repeaters] [dict get $tree depth] \
    [format %.2f [dict get $tree width]] [format %.2f [dict get $tree height]] \
    [format %.2f [dict get $tree reach]] [format %.2f [dict get $tree offset]] [join $reasons +] $slack]
}

proc slack_order { left right } {
  set a [lindex $left end]
  set b [lindex $right end]
  if { $a == "untimed" || $b == "untimed" } {
    return [expr { ($a == "untimed") - ($b == "untimed") }]
  }
  return [expr { $a < $b ? -1 : ($a > $b ? 1 : 0) }]
}
set rows [lsort -command slack_order [lsort -index 0 $rows]]

# ----------------------------------------------------------------------------
# CSV and summary
# ----------------------------------------------------------------------------

set header {net driver master x_um y_um region mode sinks repeaters depth width_um height_um reach_um offset_um criteria slack_ps}
set handle [open $output_dir/long_nets.csv w]
puts $handle "# long nets of gmu, written by scripts/long_nets.tcl (make long-nets) from [file tail $odb_file]"
puts $handle [join $header ,]
foreach row $rows {
  set fields {}
  foreach field $row {
    if { [regexp {[,"]} $field] } {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $handle [join $fields ,]
}
close $handle

set counts [dict create wide 0 tall 0 deep 0 func 0 shift 0 func+shift 0 west 0 column 0 east 0 negative 0 untimed 0]
foreach row $rows {
  lassign [lrange $row 5 6] region mode
  lassign [lrange $row end-1 end] criteria slack
  foreach reason [split $criteria +] {
    dict incr counts $reason
  }
  dict incr counts $mode
  dict incr counts $region
  if { $slack == "untimed" } {
    dict incr counts untimed
  } elseif { $slack < 0 } {
    dict incr counts negative
  }
}

set handle [open $output_dir/summary.txt w]
puts $handle "Long nets of $::env(DESIGN_NAME), written by scripts/long_nets.tcl"
puts $handle "database  $odb_file"
puts $handle "parasitic $spef_file"
puts $handle "timing    slow corner, func mode ($::env(LONG_NETS_SDC)), setup slack through the driver pin"
puts $handle [format "limits    width > %.2f um, height > %.2f um (die %.2f x %.2f um), depth > %d repeaters" \
  $width_limit $height_limit $die_width $die_height $depth_limit]
puts $handle ""
puts $handle [format "%-32s %6d" "signal trees" [llength $trees]]
puts $handle [format "%-32s %6d" "listed" [llength $rows]]
foreach {key label} {wide "wider than a third" tall "taller than a third" deep "deeper than 4 repeaters"
                     negative "negative slack" untimed "untimed in func" func "mode func" shift "mode shift" func+shift "mode func+shift"
                     west "driven from the west strip" column "driven from the partition column" east "driven from the east region"} {
  puts $handle [format "%-32s %6d" $label [dict get $counts $key]]
}
puts $handle ""
puts $handle "Worst 20 by slack"
puts $handle [format "%9s  %-54s %-20s %-6s %-10s %5s %9s %5s %8s %8s %8s %8s" \
  slack_ps driver master region mode sinks repeaters depth width_um height_um reach_um offset_um]
foreach row [lrange $rows 0 19] {
  lassign $row net driver master x y region mode sinks count depth width height reach offset criteria slack
  puts $handle [format "%9s  %-54s %-20s %-6s %-10s %5d %9d %5d %8.2f %8.2f %8.2f %8.2f" \
    $slack $driver [string map {_ASAP7_75t_ _} $master] $region $mode $sinks $count $depth $width $height \
    $reach $offset]
}
close $handle
utl::info FLW 982 "long nets: [llength $rows] of [llength $trees] nets listed in $output_dir/long_nets.csv"
