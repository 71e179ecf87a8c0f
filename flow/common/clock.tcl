# ============================================================================
# clock.tcl : clock arrivals, macro clock lead, scan output buffers
# ============================================================================

# ----------------------------------------------------------------------------
# Arrival of a clock edge
# ----------------------------------------------------------------------------

# Early rising arrival of clock at a pin in one corner, in ps. The
# arrivals are read by the same procedure as the port budgets.
source /opt/signoff/sdc.tcl

proc clock_arrival { pin_name corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set edges [::clock_arrival::edges $vertex rise min]
  set found {}
  dict for {key time} $edges {
    lassign $key clock key_corner edge
    if { $key_corner == $corner && $edge == "rise" } {
      lappend found $time
    }
  }
  if { $found == {} } {
    utl::error FLW 933 "no $corner clock arrival at $pin_name"
  }
  return [expr { [tcl::mathfunc::min {*}$found] * 1e12 }]
}

# Registers whose outputs reach the macro's inputs
proc clock_launching_registers { inst_name clock_pin_name } {
  if { [info exists ::clock_launchers($inst_name)] } {
    return $::clock_launchers($inst_name)
  }
  set inputs {}
  foreach input [get_pins -filter "direction == input" $inst_name/*] {
    if { [get_full_name $input] != "$inst_name/$clock_pin_name" } {
      lappend inputs $input
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_ports -quiet [get_full_name $start]] != {} } {
      continue
    }
    if { [string match fakeram* [get_property [get_cells -of_objects $start] ref_name]] } {
      continue
    }
    lappend registers [get_full_name $start]
  }
  set ::clock_launchers($inst_name) [lsort -unique $registers]
  return $::clock_launchers($inst_name)
}

# ----------------------------------------------------------------------------
# Launching registers
# ----------------------------------------------------------------------------

# Earliest arrival over the registers launching into a macro
proc clock_register_arrival { inst_name pin corner } {
  set earliest ""
  set arrival 1e9
  foreach register [clock_launching_registers $inst_name $pin] {
    set time [clock_arrival $register $corner]
    if { $time < $arrival } {
      set arrival $time
      set earliest $register
    }
  }
  if { $earliest == "" } {
    utl::error FLW 934 "$inst_name: no launching register found"
  }
  return [list $earliest $arrival]
}

# ----------------------------------------------------------------------------
# Partition clock trunk
# ----------------------------------------------------------------------------

# The partitions' clock pins are taken off the clock net ahead of the tree
proc clock_detach_blocks { master pin } {
  set block [ord::get_db_block]
  set ::clock_blocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 931 "[$inst getName]/$pin has no clock net"
    }
    lappend ::clock_blocks [list $inst $pin [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 932 "[llength $::clock_blocks] $master clock pins taken off the tree"
}

proc clock_new_buffer { master name input_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Mean slow-corner arrival at the detached pins, in ps
proc clock_block_arrival { } {
  estimate_parasitics -placement
  set total 0.0
  foreach entry $::clock_blocks {
    lassign $entry inst pin root_name
    set total [expr { $total + [clock_arrival [$inst getName]/$pin slow] }]
  }
  return [expr { $total / [llength $::clock_blocks] }]
}

# The partitions stand in a column, each with its clock pin on its south
# edge. A trunk of buffers runs from the clock root up the column, one
# buffer below each partition's pin, and each pin hangs on its buffer's
# output. Its wires cross the partitions on M7, the only layer free over
# them. A trunk around the column (along the south margin, up beside its
# east edge and west along each channel) was tried in run top-11 and
# reached the pins 477 ps after the root, against the 149 ps that the
# partitions' own insertion leaves. Delay buffers at the lower taps bring
# every pin to the latest one. Delay buffers at the root then move the
# trunk until the mean arrival at the pins is insertion_ps ahead of the
# mean register arrival of the level at the slow corner, so that the
# partitions' registers are clocked with the level's own.
proc clock_build_block_trunk { clock insertion_ps master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set row [expr { round(0.27 * [$block getDbUnitsPerMicron]) }]
  estimate_parasitics -placement
  set target [expr { [mean_clock_arrival $clock slow] - $insertion_ps }]

  set ordered {}
  foreach entry $::clock_blocks {
    lassign $entry inst pin root_name
    set box [[$inst findITerm $pin] getBBox]
    lappend ordered [list [$box yMin] [$box xMin] $inst $pin $root_name]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set root_name [lindex [lindex $ordered 0] 4]
  set root [$block findNet $root_name]
  set port_box [[lindex [$root getBTerms] 0] getBBox]

  # trunk, with its feed from the root
  set feed [odb::dbNet_create $block clknet_trunk_feed]
  $feed setSigType CLOCK
  set first [odb::dbInst_create $block $master clkbuf_trunk_root]
  [$first findITerm A] connect $root
  [$first findITerm Y] connect $feed
  $first setLocation [$port_box xMin] [expr { [$port_box yMax] + $row }]
  $first setPlacementStatus PLACED
  set net $feed
  set index 0
  foreach entry $ordered {
    lassign $entry y x inst pin root_name
    set net [clock_new_buffer $master clkbuf_trunk_$index $net $x [expr { $y - 2 * $row }]]
    [$inst findITerm $pin] connect $net
    incr index
  }

  # delay at the lower taps until every pin is within half a buffer of
  # the latest
  for { set round 0 } { $round < 16 } { incr round } {
    estimate_parasitics -placement
    set arrivals {}
    foreach entry $::clock_blocks {
      lassign $entry inst pin root_name
      lappend arrivals [clock_arrival [$inst getName]/$pin slow]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set short 0
    foreach entry $::clock_blocks arrival $arrivals {
      lassign $entry inst pin root_name
      if { $arrival >= $latest - 10.0 } {
        continue
      }
      set iterm [$inst findITerm $pin]
      set tap [$iterm getNet]
      set box [$iterm getBBox]
      $iterm disconnect
      set net [clock_new_buffer $master clkbuf_trunk_tap_${round}_[string map {[ _ ] {}} [$inst getName]] \
        $tap [$box xMin] [expr { [$box yMin] - (3 + $round) * $row }]]
      $iterm connect $net
      incr short
    }
    if { $short == 0 } {
      break
    }
  }

  # delay at the root until the pins reach the target
  set arrival [clock_block_arrival]
  set added 0
  while { $arrival < $target - 10.0 && $added < 24 } {
    set stage [odb::dbNet_create $block clknet_trunk_delay_$added]
    $stage setSigType CLOCK
    set delay [odb::dbInst_create $block $master clkbuf_trunk_delay_$added]
    [$first findITerm Y] disconnect
    [$first findITerm Y] connect $stage
    [$delay findITerm A] connect $stage
    [$delay findITerm Y] connect $feed
    $delay setLocation [$port_box xMin] [expr { [$port_box yMax] + $row * (2 + $added % 12) }]
    $delay setPlacementStatus PLACED
    set first $delay
    incr added
    set arrival [clock_block_arrival]
  }

  # delay ahead of the level's own root while the trunk is too slow for
  # the target, which moves the level's registers later with it
  set level_root [$block findInst clkbuf_${clock}_root]
  set late 0
  while { $level_root != "NULL" && $arrival > $target + 10.0 && $late < 8 } {
    set input [$level_root findITerm A]
    set feed_net [$input getNet]
    set box [$level_root getBBox]
    $input disconnect
    set net [clock_new_buffer $master clkbuf_${clock}_late_$late $feed_net [$box xMin] \
      [expr { [$box yMin] + (1 + $late) * $row }]]
    $input connect $net
    incr late
    estimate_parasitics -placement
    set target [expr { [mean_clock_arrival $clock slow] - $insertion_ps }]
  }
  utl::info FLW 940 "partition clock trunk: $added delay buffers at its root and $late ahead of the level's root, mean pin arrival [format %.1f $arrival] ps against [format %.1f $target] ps at the slow corner"
  foreach entry $::clock_blocks {
    lassign $entry inst pin root_name
    utl::info FLW 941 "[$inst getName]/$pin at [format %.1f [clock_arrival [$inst getName]/$pin slow]] ps at the slow corner"
  }
}

# ----------------------------------------------------------------------------
# Regional roots
# ----------------------------------------------------------------------------

# Every clock pin of the net except blocks' goes to the region that holds
# it: west of west_um, or east of it. Each region gets a root buffer of its
# own in the south margin, the west one below the strip and the east one
# beside the column's south-east corner, fed from one root buffer at the
# port, so that the root net runs along the margin and never over a
# partition. The tree builder then builds each region's tree on its own.
# Blocks' clock pins other than those already taken off go with the east
# region.
proc clock_split_regions { net_name west_um master_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set row [expr { round(0.27 * $dbu) }]
  set net [$block findNet $net_name]
  set port_box [[lindex [$net getBTerms] 0] getBBox]
  set margin_y [expr { [[$block getCoreArea] yMin] + $row }]

  set column_east 0
  foreach entry $::clock_blocks {
    set column_east [expr { max($column_east, [[[lindex $entry 0] getBBox] xMax]) }]
  }
  set roots [dict create \
    west [list [expr { round($west_um / 2 * $dbu) }] $margin_y] \
    east [list [expr { $column_east + round(4.0 * $dbu) }] $margin_y]]

  set sinks [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set region [expr { [$box xMin] < $west_um * $dbu ? "west" : "east" }]
    dict lappend sinks $region $iterm
  }

  set root_net [clock_new_buffer $master clkbuf_${net_name}_root $net [$port_box xMin] [expr { [$port_box yMax] + $row }]]
  set ::clock_region_nets {}
  dict for {region iterms} $sinks {
    foreach iterm $iterms {
      $iterm disconnect
    }
    set region_net [clock_new_buffer $master clkbuf_${net_name}_$region $root_net {*}[dict get $roots $region]]
    foreach iterm $iterms {
      $iterm connect $region_net
    }
    dict set ::clock_region_nets $region [$region_net getName]
    utl::info FLW 943 "$net_name: [llength $iterms] clock pins in the $region region on [$region_net getName]"
  }
}

# Mean slow-corner arrival at the registers of one region net, in ps
proc clock_region_arrival { net_name } {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[$iterm getInst] getMaster] == "NULL" } {
      continue
    }
    set region [clock_region_of [$iterm getNet]]
    if { $region != $net_name } {
      continue
    }
    set total [expr { $total + [clock_arrival [get_full_name $pin] slow] }]
    incr count
  }
  return [expr { $total / max($count, 1) }]
}

# The region net above a tree net
proc clock_region_of { net } {
  while { $net != "NULL" } {
    if { [$net getName] in [dict values $::clock_region_nets] } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Delay buffers ahead of the earlier region's root until the two regions'
# mean register arrivals are within half a buffer
proc clock_balance_regions { master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set row [expr { round(0.27 * [$block getDbUnitsPerMicron]) }]
  for { set added 0 } { $added < 24 } { incr added } {
    estimate_parasitics -placement
    set west [clock_region_arrival [dict get $::clock_region_nets west]]
    set east [clock_region_arrival [dict get $::clock_region_nets east]]
    utl::info FLW 944 "region means: west [format %.1f $west] ps, east [format %.1f $east] ps at the slow corner"
    if { abs($west - $east) < 10.0 } {
      break
    }
    set early [expr { $west < $east ? "west" : "east" }]
    set region_net [$block findNet [dict get $::clock_region_nets $early]]
    set root [[$region_net getFirstOutput] getInst]
    set input [$root findITerm A]
    set feed [$input getNet]
    set box [$root getBBox]
    $input disconnect
    set net [clock_new_buffer $master clkbuf_${early}_delay_$added $feed [$box xMin] [expr { [$box yMin] + (1 + $added % 8) * $row }]]
    $input connect $net
  }
}

# ----------------------------------------------------------------------------
# Lead report
# ----------------------------------------------------------------------------

# Lead of each macro clock pin over its earliest launching register, per
# corner. A lead below the floor at the fast corner is reported, and the
# hold repair that follows covers the macro's inputs.
proc clock_report_leads { masters pin floor_ps file_name } {
  estimate_parasitics -placement
  set out [open $file_name w]
  puts $out [format "%-44s %-24s %9s %9s" macro "clock net" "slow (ps)" "fast (ps)"]
  set worst 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    set inst_name [$inst getName]
    set net_name [[[$inst findITerm $pin] getNet] getName]
    set leads {}
    foreach corner {slow fast} {
      set register_arrival [lindex [clock_register_arrival $inst_name $pin $corner] 1]
      lappend leads [expr { $register_arrival - [clock_arrival $inst_name/$pin $corner] }]
    }
    puts $out [format "%-44s %-24s %9.1f %9.1f" $inst_name $net_name {*}$leads]
    set worst [expr { min($worst, [lindex $leads 1]) }]
  }
  close $out
  utl::info FLW 936 "least macro clock lead at the fast corner [format %.1f $worst] ps"
  if { $worst < $floor_ps } {
    utl::warn FLW 937 "macro clock lead [format %.1f $worst] ps is below $floor_ps ps at the fast corner"
  }
}

# ----------------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------------

# The chains are stitched after the port buffers were inserted, so each
# scan_out port sits on the last flop's output net together with its
# functional loads. A buffer beside the port takes the port off that net.
proc scan_buffer_outputs { master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach term [$block getBTerms] {
    if { ![string match scan_out* [$term getName]] } {
      continue
    }
    set net [$term getNet]
    if { [llength [$net getITerms]] == 1 && [string match output* [[[lindex [$net getITerms] 0] getInst] getName]] } {
      continue
    }
    # The port keeps its net, which may carry the port's own name. The
    # driver and the functional loads move to a net of their own.
    set name [string map {[ _ ] {}} [$term getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set inner_net [odb::dbNet_create $block ${name}_inner]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    set box [$term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 914 "$count scan outputs buffered at their ports"
}
