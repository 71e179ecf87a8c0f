# ============================================================================
# fix.tcl : gmu slews left on the trimmed top, found on extracted wires
# ============================================================================

# The trim stage swaps a slow pin's driver to its SLVT twin, which cures a
# miss of a few ps only. A pin that its extracted wire still leaves within
# 5% of the 320 ps limit, at either corner, gets a repeater: a buffer on
# the net's own route, where it is as far from the driver as from the
# pins that it takes over, outside the partitions and macros. This
# session only plans them, into 6_fix_plan.txt, since extract_parasitics
# drops the router's patches from the database held in it. fix_apply.tcl
# makes the plan on the database and routes the top again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_in.odb 5_1_grt.sdc
read_sdc $::env(GMU_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted as the finishing report does, and read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_fix_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_fix_in.spef
}
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew

# ----------------------------------------------------------------------------
# Pins within 5% of the limit
# ----------------------------------------------------------------------------

# Ports are left to the trim stage's driver swap: sign-off loads them with
# the specification's port load, not the flow SDC's.
set slew_limit 320.0
set_max_transition [expr { 0.95 * $slew_limit }] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]

set slow_loads [dict create]
foreach line [split $slew_report \n] {
  if { ![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    utl::info FLW 981 "fix: $pin_name at $slew ps is a port, left to the trim stage"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    error "fix: $pin_name at $slew ps is not on a signal net"
  }
  if { ![$iterm isInputSignal] } {
    error "fix: $pin_name at $slew ps is not a gate input"
  }
  utl::info FLW 982 "fix: $pin_name at $slew ps on [$net getName]"
  dict lappend slow_loads [$net getName] $iterm
}

# ----------------------------------------------------------------------------
# A place on each net's route
# ----------------------------------------------------------------------------

proc fix_pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Every point of the net's routed segments, one each 0.5 um
proc fix_route_points { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    error "fix: [$net getName] has no routed wire"
  }
  set step [expr { [[ord::get_db_block] getDbUnitsPerMicron] / 2 }]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous {}
      continue
    }
    if { $op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] x y
    if { $previous != {} } {
      lassign $previous x0 y0
      set length [expr { abs($x - $x0) + abs($y - $y0) }]
      set count [expr { max(1, $length / $step) }]
      for { set i 0 } { $i <= $count } { incr i } {
        lappend points [list [expr { $x0 + ($x - $x0) * $i / $count }] \
                             [expr { $y0 + ($y - $y0) * $i / $count }]]
      }
    }
    set previous [list $x $y]
  }
  return $points
}

# Partitions and macros. The channels between the partitions are 4.3 um
# wide and hold rows, and routes that cross the die run in them, so no
# halo is kept: legalization takes the buffer to the nearest free site.
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

proc fix_free { x y } {
  global blocked core
  if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 0
    }
  }
  return 1
}

set master BUFx12f_ASAP7_75t_L
if { [[ord::get_db] findMaster $master] == "NULL" } {
  error "fix: no master $master"
}
set plan [open $::env(RESULTS_DIR)/6_fix_plan.txt w]
set planned 0
dict for {name loads} $slow_loads {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    error "fix: $name has no driving gate"
  }
  lassign [fix_pin_place $driver] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [fix_pin_place $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr { $sum_x / [llength $loads] }]
  set load_y [expr { $sum_y / [llength $loads] }]
  set best {}
  set best_cost {}
  foreach point [fix_route_points $net] {
    lassign $point x y
    if { ![fix_free $x $y] } {
      continue
    }
    set cost [expr { abs((abs($x - $driver_x) + abs($y - $driver_y))
                         - (abs($x - $load_x) + abs($y - $load_y))) }]
    if { $best_cost == {} || $cost < $best_cost } {
      set best $point
      set best_cost $cost
    }
  }
  if { $best == {} } {
    error "fix: no free place on the route of $name"
  }
  # A buffer at one end of the wire would only drive it harder, which
  # cures a few ps: the place must split the route's length about evenly
  set span [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
  if { $best_cost > 0.25 * $span } {
    error [format "fix: the best free place on the route of %s is %.1f um off its middle, over a quarter of its %.1f um" \
      $name [ord::dbu_to_microns [expr { int($best_cost) }]] [ord::dbu_to_microns $span]]
  }
  lassign $best x y
  incr planned
  set pins [lmap iterm $loads { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  puts $plan [list $name $master eco_fix_$planned $x $y $pins]
  utl::info FLW 983 [format "fix: eco_fix_%d (%s) on %s at (%.1f, %.1f) um, driver at (%.1f, %.1f), %d loads at (%.1f, %.1f)" \
    $planned $master $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y] [llength $loads] \
    [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
}

# ----------------------------------------------------------------------------
# Hold within 12 ps at the slow corner
# ----------------------------------------------------------------------------

# Sign-off times hold at SS and TT as well as at FF. On top-29's fix stage
# the paths from scan_in[0] to scan_in[4] into u_lane0's scan inputs, which
# the partition's slow view checks with 225 ps of hold, read +2.0 to
# +11.5 ps here at the slow corner and -2.0 to +7.6 ps at sign-off at SS
# (down to -0.06 ps at TT): the re-route after the re-route stage's hold
# repair, made on estimated wires at an 8 ps margin, took them down. A
# pin with less than 12 ps of hold at the slow corner gets a BUFx2 in front
# of it, beside its driver, when its setup slack is over 100 ps or no
# setup path reaches it here (scan enables, whose setup sign-off times in
# the shift mode); otherwise the stage stops. The fast corner, where the
# flow's hold repair keeps an 8 ps margin, is left to that repair.
set hold_margin 12.0
set hold_master BUFx2_ASAP7_75t_L
if { [[ord::get_db] findMaster $hold_master] == "NULL" } {
  error "fix: no master $hold_master"
}
set hold_rows {}
foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  lappend hold_rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set held 0
foreach row $hold_rows {
  lassign $row slack pin_name
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    error "fix: $pin_name, $slack ps of hold at the slow corner, is not a gate or partition pin"
  }
  set setup [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if { [llength $setup] && [get_property [lindex $setup 0] slack] <= 100.0 } {
    error [format "fix: %s has %.1f ps of hold at the slow corner and only %.1f ps of setup" \
      $pin_name $slack [get_property [lindex $setup 0] slack]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || ![$iterm isInputSignal] } {
    error "fix: $pin_name, $slack ps of hold at the slow corner, is not a signal input"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    error "fix: [$net getName] has no driving gate"
  }
  lassign [fix_pin_place $driver] x y
  incr held
  puts $plan [list [$net getName] $hold_master eco_hold_$held $x $y \
    [list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]]
  utl::info FLW 976 [format "fix: eco_hold_%d (%s) in front of %s, %.1f ps of hold at the slow corner, beside its driver at (%.1f, %.1f) um" \
    $held $hold_master $pin_name $slack [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

close $plan
utl::info FLW 984 "fix: $planned repeaters and $held hold buffers planned"
