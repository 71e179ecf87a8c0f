# ============================================================================
# eco.tcl : gmu repair and re-route stage
# ============================================================================

# Sign-off of the routed top leaves a few tens of picoseconds of setup on
# the ingress's per-peer paths, hold on a few port paths and a handful of
# slews just over the limit, all measured on extracted wires, which the
# global route's estimates did not show. They are repaired here from the
# routed database (copied in by make as 6_eco_in, with its extracted
# parasitics). Every signal wire is removed before the repairs and the
# whole top is routed again, global and detailed, so this is a re-route
# stage, not a metal-only ECO. Its result is the finishing stage's input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 5_1_grt.sdc
read_sdc $::env(GMU_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
remove_fillers

# ----------------------------------------------------------------------------
# Loads split on extracted wires
# ----------------------------------------------------------------------------

# The slew repair below works on estimated wires, which read a net of 91
# gate inputs on one BUFx10 far under the 327 ps (SS) and 342 ps (FF) of
# its routed wires in run top-24. A net with 16 loads or more and a pin
# within 10% of the 320 ps limit here, at either corner, is split by
# place: a buffer at the middle of the half of its loads farther from the
# driver takes that half.
set slew_limit 320.0
set_max_transition [expr { 0.90 * $slew_limit }] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]

set split_nets [dict create]
foreach line [split $slew_report \n] {
  if { ![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net != "NULL" && [$net getSigType] == "SIGNAL" && ![llength [$net getBTerms]] } {
    dict set split_nets [$net getName] 1
  }
}

proc eco_pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set splits 0
foreach name [lsort [dict keys $split_nets]] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list {*}[eco_pin_place $iterm] $iterm]
    }
  }
  if { [llength $loads] < 16 } {
    continue
  }

  # Halves along the loads' wider spread, the far one by its middle
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set loads [lsort -integer -index $axis $loads]
  set half [expr { [llength $loads] / 2 }]
  set low [lrange $loads 0 [expr { $half - 1 }]]
  set high [lrange $loads $half end]
  lassign [eco_pin_place $driver] driver_x driver_y
  set middles {}
  foreach group [list $low $high] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    lappend middles [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
  }
  set low_distance [expr { abs([lindex $middles 0 0] - $driver_x) + abs([lindex $middles 0 1] - $driver_y) }]
  set high_distance [expr { abs([lindex $middles 1 0] - $driver_x) + abs([lindex $middles 1 1] - $driver_y) }]
  if { $low_distance > $high_distance } {
    set far $low
    lassign [lindex $middles 0] x y
  } else {
    set far $high
    lassign [lindex $middles 1] x y
  }

  set master [[$driver getInst] getMaster]
  if { ![string match BUF* [$master getName]] } {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  }
  incr splits
  set buffer [odb::dbInst_create $block $master eco_split_$splits]
  set far_net [odb::dbNet_create $block eco_split_${splits}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 966 "eco: $name split, [llength $far] of [llength $loads] loads on eco_split_$splits ([$master getName])"
}
utl::info FLW 967 "eco: $splits nets within 10% of the slew limit split"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan inputs that the stitching joined straight to a flop get the port
# buffer that every other input has
foreach port [$block getBTerms] {
  if { ![string match {scan_in*} [$port getName]] || [$port getNet] == "NULL" } {
    continue
  }
  set net [$port getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { !$buffered } {
    # insert_buffer crashes naming its cell here (odb makeNewName), so the
    # buffer is made by hand beside the first load
    set stem [string map {[ _ ] {}} [$port getName]]
    set inner [odb::dbNet_create $block ${stem}_eco]
    set loads [$net getITerms]
    lassign [[lindex $loads 0] getAvgXY] found x y
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${stem}_eco_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 960 "eco: port buffer on [$port getName]"
  }
}

# ----------------------------------------------------------------------------
# Shared gates far from their paths
# ----------------------------------------------------------------------------

# Synthesis shares a few gates between the ingress and the east region
# (the begun bits gated by the core reset, say), and the placer leaves them
# east, so a path between two registers of the strip crosses the die twice.
# Each gate that a path with under 50 ps of slack visits 150 um or more
# from both of its ends, with the ends within 60 um of each other, gets a
# copy beside the path's next gate. Routing such a path again moved its
# slack by up to 40 ps in run top-16's ECO, hence the 50 ps (the search
# takes the SDC's unit, ps). The copy takes
# the path's signal ahead of its repeaters and each other input from the
# copy of that signal nearest to it in its buffer tree, and drives every
# load of the gate that lies nearer to it. The east loads stay on the
# original.
proc eco_location { inst } {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
proc eco_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
proc eco_repeater { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Every net of the buffer tree that carries the signal of net, with the
# place of its driver
proc eco_tree_nets { net } {
  set root $net
  while { 1 } {
    set driver [$root getFirstOutput]
    if { $driver == "NULL" || ![eco_repeater [$driver getInst]] } {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set found {}
  set work [list $root]
  while { [llength $work] } {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [$current getFirstOutput]
    if { $driver != "NULL" } {
      lappend found [list $current [eco_location [$driver getInst]]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [eco_repeater $inst] } {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc eco_nearest_net { net place } {
  set best $net
  set distance 1e9
  foreach entry [eco_tree_nets $net] {
    lassign $entry candidate location
    if { [eco_distance $location $place] < $distance } {
      set distance [eco_distance $location $place]
      set best $candidate
    }
  }
  return $best
}

# The paths are read first and changed after, since their points do not
# outlive an edit of the netlist
set moves {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 50.0] {
  set pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] } {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  if { [llength $pins] < 4 } {
    continue
  }
  set start [eco_location [[lindex $pins 0] getInst]]
  set finish [eco_location [[lindex $pins end] getInst]]
  if { [eco_distance $start $finish] > 60.0 } {
    continue
  }
  for { set i 1 } { $i < [llength $pins] - 1 } { incr i } {
    set output [lindex $pins $i]
    set gate [$output getInst]
    if { ![$output isOutputSignal] || [eco_repeater $gate] || [[$gate getMaster] isSequential] } {
      continue
    }
    set here [eco_location $gate]
    if { [eco_distance $here $start] < 150.0 || [eco_distance $here $finish] < 150.0 } {
      continue
    }

    # The path's signal ahead of its repeaters, and the next gate's pin
    set input [lindex $pins [expr { $i - 1 }]]
    set back [expr { $i - 2 }]
    while { $back > 1 && [eco_repeater [[lindex $pins $back] getInst]] } {
      incr back -2
    }
    set ahead [expr { $i + 1 }]
    while { $ahead < [llength $pins] - 1 && [eco_repeater [[lindex $pins $ahead] getInst]] } {
      incr ahead 2
    }
    set next [lindex $pins $ahead]
    lappend moves [list [$gate getName] [[$input getMTerm] getName] [[[lindex $pins $back] getNet] getName] \
                     [[$next getInst] getName] [[$next getMTerm] getName]]
  }
}

set copies [dict create]
foreach move [lsort -unique $moves] {
  lassign $move name input_name source_name next_name next_pin
  set gate [$block findInst $name]
  set next [[$block findInst $next_name] findITerm $next_pin]
  set place [eco_location [$next getInst]]
  if { ![dict exists $copies $name] } {
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_eco_copy]
    set copy_net [odb::dbNet_create $block ${name}_eco_copy_net]
    foreach iterm [$gate getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { [$iterm getNet] == "NULL" } {
        continue
      } elseif { [$iterm isOutputSignal] } {
        [$copy findITerm $pin_name] connect $copy_net
      } elseif { $pin_name == $input_name } {
        [$copy findITerm $pin_name] connect [$block findNet $source_name]
      } elseif { [$iterm isInputSignal] } {
        [$copy findITerm $pin_name] connect [eco_nearest_net [$iterm getNet] $place]
      }
    }
    $copy setLocation {*}[[$next getInst] getLocation]
    $copy setPlacementStatus PLACED
    dict set copies $name $copy_net
    utl::info FLW 962 "eco: $name at [eco_location $gate] copied beside $next_name at $place"
  }
  set copy_net [dict get $copies $name]
  if { [$next getNet] != $copy_net } {
    $next disconnect
    $next connect $copy_net
  }
}

# Every other load of a copied gate, reached through its repeaters, that
# lies nearer the copy than the gate moves to the copy too
set loads_moved 0
dict for {name copy_net} $copies {
  set gate [$block findInst $name]
  set copy [$block findInst ${name}_eco_copy]
  set gate_place [eco_location $gate]
  set copy_place [eco_location $copy]
  set leaves {}
  set work {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend work [$iterm getNet]
    }
  }
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      if { [eco_repeater [$sink getInst]] } {
        lappend work [[[$sink getInst] findITerm Y] getNet]
      } else {
        lappend leaves $sink
      }
    }
  }
  foreach sink $leaves {
    set place [eco_location [$sink getInst]]
    if { [eco_distance $place $copy_place] < [eco_distance $place $gate_place] } {
      $sink disconnect
      $sink connect $copy_net
      incr loads_moved
    }
  }
}
utl::info FLW 965 "eco: $loads_moved more loads moved to the copies"

# Gates whose loads all went to the copies, and the repeaters behind them,
# drive nothing now and are removed
proc eco_dead { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]]) } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

# The copied gates and every repeater that their old outputs reach or that
# leads to them
set candidates {}
set work [dict keys $copies]
while { [llength $work] } {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  if { [lsearch -exact $candidates $name] >= 0 } {
    continue
  }
  lappend candidates $name
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [eco_repeater [$sink getInst]] } {
          lappend work [[$sink getInst] getName]
        }
      }
    }
  }
}

foreach name [dict keys $copies] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    while { [$iterm isInputSignal] && $net != "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![eco_repeater [$driver getInst]] } {
        break
      }
      lappend candidates [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![eco_dead $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
}
utl::info FLW 964 "eco: $removed gates and repeaters without loads removed"
global_connect

# ----------------------------------------------------------------------------
# Setup and hold, on the extracted wires
# ----------------------------------------------------------------------------

# The whole top is routed again below, so its wires go now. On a routed
# database repair_timing times changed nets by incremental global routing,
# which crashed here twice (signal 11 in GlobalRouter::getPinGridPositions
# and in GlobalRouter::addDirtyNet). The extracted parasitics stay.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# A net that these repairs make or change counts with no wire, so they are
# held to resizing where they can and to short hold buffers. Buffer removal
# is left out, since it estimated its new net by the global router and
# crashed there as well.
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 8 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Slew and capacitance, on placement estimates
# ----------------------------------------------------------------------------

# Extracted and estimated wires cannot be mixed (EST-0104). Every wire is
# estimated for these repairs, which do not depend on the clock tree's
# timing that the estimates would shift.
estimate_parasitics -placement
# The estimates read a partition pin net 24% under its routed slew in
# run top-16's ECO, so the margin is 30%
repair_design -slew_margin 30 -cap_margin 10

# Only new and resized cells move in legalization, so that routed cells
# keep their places
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    incr moved
  }
}

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# Rerouting only the changed nets and their neighbours stopped three times
# on DRT-1231, a flop's scan enable without an access point, on a net
# whose wires were kept. The whole top is therefore routed again, globally
# and then in detail.
source $::env(GMU_FLOW)/gmu/route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
utl::info FLW 961 "eco: $moved cells new, resized or moved, $destroyed nets routed again"
orfs_write_db $::env(RESULTS_DIR)/6_eco_groute.odb

source $::env(GMU_FLOW)/gmu/detail_layers.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(GMU_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
