# ============================================================================
# ir_spread.tcl : top static IR drop with partition current spread
# ============================================================================

# The solver feeds a hardened block's current into the centre of each of
# its supply pin shapes. A partition's M6 rails run its whole 404 um width,
# so all of a partition's current enters at the middle and the two ends of
# eleven rails. Here each rail also gets a terminal under every crossing M7
# strap of the top, so the current enters along the rail, where the
# partition's cells draw it. With IR_SPREAD = 0 the rails keep their own
# shapes, which repeats the solver's usual model as a reference.

set odb_file    $::env(IR_ODB)
set power_file  $::env(IR_POWER)
set net_name    $::env(IR_NET)
set out_dir     $::env(IR_OUT)
set spread      $::env(IR_SPREAD)
set supply      0.7
file mkdir $out_dir

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# Ohms per square and per cut of the kit. The platform leaves M8 and M9 at
# zero, which the solver refuses.
set ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# One line per instance: name and watts
set handle [open $power_file]
set powers [dict create]
foreach line [split [read -nonewline $handle] \n] {
  lassign $line name watts
  dict set powers $name $watts
}
close $handle

set total 0.0
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $powers $name] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    set total [expr { $total + [dict get $powers $name] }]
    incr found
  }
}
if { $found != [dict size $powers] } {
  error "ir_spread: [expr { [dict size $powers] - $found }] instances of $power_file are not in the database"
}
puts [format "ir_spread: %d instances, %.1f mW" $found [expr { $total * 1e3 }]]

foreach other [$block getNets] {
  if { [$other getSigType] == "POWER" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  } elseif { [$other getSigType] == "GROUND" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# ----------------------------------------------------------------------------
# Partition rail terminals
# ----------------------------------------------------------------------------

# The terminals are 0.1 um pieces of the rail itself, so the metal is
# unchanged. They stand at the x of every M7 strap of this net that crosses
# a partition, taken from the placed partitions' first instance.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set lane_master [[ord::get_db] findMaster gmu_lane]
set added 0
if { $spread } {
  set lane ""
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $lane_master } {
      set lane $inst
      break
    }
  }
  if { $lane == "" } {
    error "ir_spread: no partition in $odb_file"
  }
  if { [$lane getOrient] != "R0" } {
    error "ir_spread: [$lane getName] is not placed R0"
  }
  set lane_box [$lane getBBox]
  set middle [expr { ([$lane_box yMin] + [$lane_box yMax]) / 2 }]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m7 } {
        continue
      }
      if { [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]
           && [$box yMin] <= $middle && [$box yMax] >= $middle } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2 - [$lane_box xMin] }]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if { ![llength $straps] } {
    error "ir_spread: no M7 strap of $net_name crosses $lane"
  }

  set half [expr { round(0.05 * $dbu) }]
  set mterm [$lane_master findMTerm $net_name]
  foreach mpin [$mterm getMPins] {
    set rails {}
    foreach geometry [$mpin getGeometry] {
      if { [$geometry getTechLayer] == $m6 && [$geometry getDX] > [$lane_master getWidth] / 2 } {
        lappend rails [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
    foreach rail $rails {
      lassign $rail x_low y_low x_high y_high
      foreach x $straps {
        if { $x - $half > $x_low && $x + $half < $x_high } {
          odb::dbBox_create $mpin $m6 [expr { $x - $half }] $y_low [expr { $x + $half }] $y_high
          incr added
        }
      }
    }
  }
  if { !$added } {
    error "ir_spread: no rail terminal added"
  }
  puts "ir_spread: [llength $straps] M7 straps cross each partition, $added rail terminals added"
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The top's own pins become plain wires and the bump sites the only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr { round(1.0 * $dbu) }]
foreach site $::env(IR_SOURCES) {
  lassign $site x y
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  odb::dbBox_create $pin $m9 [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
