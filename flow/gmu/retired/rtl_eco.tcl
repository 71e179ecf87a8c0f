# ============================================================================
# rtl_eco.tcl : gmu functional patch of the routed top
# ============================================================================

# The cones that rtl_cone.tcl wrote from the current RTL's netlist are
# copied into the routed top, onto the same registers, macro pins and
# ports, and each register's D pin is moved to its new cone. Gates of the
# old cones that then drive nothing are removed. The new gates are sized
# and buffered, and only they and the cells that their repairs resized are
# legalized, every other cell is locked. The database goes to the fix
# stage's scripts, which add the planned repeaters and route the top again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_in.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(RTL_ECO_CONE)]
set cone [split [read -nonewline $handle] \n]
close $handle

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers

# ----------------------------------------------------------------------------
# Source nets
# ----------------------------------------------------------------------------

set nets [dict create]
set heads {}
set gates {}
foreach line $cone {
  switch [lindex $line 0] {
    register {
      lappend heads [lrange $line 1 end]
    }
    source {
      lassign $line - name kind object pin
      if { $kind == "port" } {
        set bterm [$block findBTerm $object]
        if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
          error "rtl_eco: no port $object"
        }
        dict set nets $name [$bterm getNet]
      } else {
        set inst [$block findInst $object]
        if { $inst == "NULL" } {
          error "rtl_eco: no instance $object, which drives $name"
        }
        set iterm [$inst findITerm $pin]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          error "rtl_eco: $object/$pin is not connected"
        }
        dict set nets $name [$iterm getNet]
      }
    }
    gate {
      lappend gates [lrange $line 1 end]
    }
    default {
      error "rtl_eco: unread line: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# New gates
# ----------------------------------------------------------------------------

set count 0
set new_insts {}
set is_new [dict create]
foreach gate $gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "rtl_eco: no master $master_name"
  }
  incr count
  set inst [odb::dbInst_create $block $master eco_rtl_$count]
  foreach pin $pins {
    lassign $pin term net_name
    if { ![dict exists $nets $net_name] } {
      set net [odb::dbNet_create $block eco_rtl_net_[dict size $nets]]
      $net setSigType SIGNAL
      dict set nets $net_name $net
    }
    set iterm [$inst findITerm $term]
    if { $iterm == "NULL" } {
      error "rtl_eco: $master_name has no pin $term"
    }
    $iterm connect [dict get $nets $net_name]
  }
  lappend new_insts $inst
  dict set is_new [$inst getName] 1
}
global_connect

# ----------------------------------------------------------------------------
# Places of the old cones
# ----------------------------------------------------------------------------

proc eco_is_gate { inst } {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    return 0
  }
  return [expr { ![regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]] }]
}

# The placer put each register's old cone where its wiring wanted it, and
# the removal frees that room. The mean place of the old cone's gates in
# the strip is kept for each register, for the new gates that feed it.
set strip_limit [expr { round($::env(LANE_COLUMN_X) * [$block getDbUnitsPerMicron]) }]
set old_place [dict create]
foreach head $heads {
  set register [$block findInst [lindex $head 0]]
  if { $register == "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set known 0
  set seen [dict create]
  set work [list [[$register findITerm D] getNet]]
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![eco_is_gate [$driver getInst]] } {
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if { $x >= $strip_limit } {
      continue
    }
    incr sum_x $x
    incr sum_y $y
    incr known
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend work [$iterm getNet]
      }
    }
  }
  if { $known } {
    dict set old_place [lindex $head 0] [list [expr { $sum_x / $known }] [expr { $sum_y / $known }]]
  }
}

# ----------------------------------------------------------------------------
# Registers onto their new cones
# ----------------------------------------------------------------------------

set old_nets {}
set sinks [dict create]
foreach head $heads {
  lassign $head register_name net_name
  set register [$block findInst $register_name]
  if { $register == "NULL" } {
    error "rtl_eco: no register $register_name in the routed top"
  }
  if { ![dict exists $nets $net_name] } {
    error "rtl_eco: the cone of $register_name has no net $net_name"
  }
  set iterm [$register findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  utl::info FLW 991 "rtl_eco: $register_name/D moved to [[dict get $nets $net_name] getName]"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Nets are kept by name, since a net may be met again after its removal
set removed 0
set pending [lmap net $old_nets { $net getName }]
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if { ![eco_is_gate $inst] || [dict exists $is_new [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 992 "rtl_eco: $count gates copied, $removed gates of the old cones removed"

# ----------------------------------------------------------------------------
# Places of the new gates
# ----------------------------------------------------------------------------

# Each gate first takes the mean of the placed pins on its nets, and gates
# that reach only other new gates take the mean of those, over a few rounds
proc eco_pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set places [dict create]
for { set round 0 } { $round < 12 } { incr round } {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set known 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [dict exists $is_new [$other_inst getName]] } {
          if { [dict exists $places [$other_inst getName]] } {
            lassign [dict get $places [$other_inst getName]] x y
          } else {
            continue
          }
        } else {
          lassign [eco_pin_place $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr known
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { $found } {
          incr sum_x $x
          incr sum_y $y
          incr known
        }
      }
    }
    if { $known } {
      dict set next [$inst getName] [list [expr { $sum_x / $known }] [expr { $sum_y / $known }]]
    }
  }
  set places $next
}

# A gate that feeds registers with an old cone starts at the mean of
# their old cones' places instead
set feeds [dict create]
foreach head $heads {
  lassign $head register_name net_name
  if { ![dict exists $old_place $register_name] } {
    continue
  }
  set seen [dict create]
  set work [list [dict get $nets $net_name]]
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![dict exists $is_new [[$driver getInst] getName]] } {
      continue
    }
    dict lappend feeds [[$driver getInst] getName] $register_name
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend work [$iterm getNet]
      }
    }
  }
}
dict for {name registers} $feeds {
  set sum_x 0
  set sum_y 0
  foreach register_name $registers {
    lassign [dict get $old_place $register_name] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set places $name [list [expr { $sum_x / [llength $registers] }] [expr { $sum_y / [llength $registers] }]]
}
utl::info FLW 997 "rtl_eco: [dict size $feeds] new gates start at their registers' old cones"
# Every new gate feeds only ingress registers, which the flow fences into
# the west strip (fence.tcl), so each starts inside the strip. A gate
# still east of it keeps its height and takes one of eight columns across
# the strip in turn, as the fence does, because a single line of them
# overflows global routing. The repairs place their buffers themselves.
set dbu [$block getDbUnitsPerMicron]
set strip_west [expr { [[$block getCoreArea] xMin] + round(0.5 * $dbu) }]
set strip_east [expr { round($::env(LANE_COLUMN_X) * $dbu) }]
set strip_pitch [expr { ($strip_east - $strip_west - round(2.0 * $dbu)) / 8 }]
set strip_count 0

proc eco_into_strip { inst } {
  global strip_west strip_east strip_pitch strip_count
  lassign [$inst getLocation] x y
  if { $x + [[$inst getMaster] getWidth] > $strip_east } {
    $inst setLocation [expr { $strip_west + ($strip_count % 8) * $strip_pitch }] $y
    incr strip_count
  }
}

foreach inst $new_insts {
  if { ![dict exists $places [$inst getName]] } {
    error "rtl_eco: no place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  eco_into_strip $inst
  dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Repairs of the new cones
# ----------------------------------------------------------------------------

# The copied gates come from synthesis unsized and unbuffered, and read up
# to 890 ps of setup and 890 ps of slew over the limit as placed. Every
# routed cell and net away from the new gates is held dont-touch here, so
# that the repairs size and buffer only the new gates, their nets and the
# cells on those nets. Estimated wires are used throughout, since the
# whole top is routed again after this stage. The slew margin is that of
# the re-route stage (eco.tcl). Buffers of the repairs and the cells that
# they resized count as new from then on.
proc eco_repair { scope } {
  global block is_new
  set present [dict create]
  set boundary [dict create]
  set held {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] [[$inst getMaster] getName]
  }
  if { $scope == "all" } {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    eco_count $present
    return
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set reaches_new 0
    foreach iterm [$net getITerms] {
      if { [dict exists $is_new [[$iterm getInst] getName]] } {
        set reaches_new 1
        break
      }
    }
    if { $reaches_new } {
      foreach iterm [$net getITerms] {
        dict set boundary [[$iterm getInst] getName] 1
      }
    } elseif { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $boundary [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  estimate_parasitics -placement
  if { $scope == "cones" } {
    repair_design -slew_margin 30 -cap_margin 10
  }
  # Pin swaps and gate cloning are left out, because a pin swap on a cell
  # beside a held net stopped the session (ODB-0372)
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 8
  foreach object $held {
    $object setDoNotTouch 0
  }
  eco_count $present
}

proc eco_count { present } {
  global block is_new
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $present $name] } {
      dict set is_new $name 1
      incr added
    } elseif { ![dict exists $is_new $name] && [dict get $present $name] != [[$inst getMaster] getName] } {
      dict set is_new $name 1
      incr resized
    }
  }
  utl::info FLW 995 "rtl_eco: $added buffers added and $resized routed cells resized by the repairs"
}

# Only new cells move
proc eco_legalize { } {
  global block is_new
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { ![dict exists $is_new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

read_sdc $::env(GMU_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

eco_repair cones
eco_legalize

# Legalization moved new gates by up to 25 um and cost up to 50 ps, so the
# timing repairs run once more on the legal places
eco_repair legal
eco_legalize

# The new cones load registers and gates of the strip that the repairs
# hold, and left an old path to a skid counter at -2.5 ps on estimated
# wires. A last setup pass may size any cell, without buffers, and the
# cells that it resizes are legalized.
eco_repair all
eco_legalize
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && ![dict exists $is_new $name] && [dict get $before $name] != [$inst getLocation] } {
    utl::warn FLW 993 "rtl_eco: $name moved in legalization"
    incr moved
  }
}
if { $moved } {
  error "rtl_eco: $moved cells that were routed moved in legalization"
}
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set displacement [expr { max($displacement, [ord::dbu_to_microns [expr { abs($x - $x0) + abs($y - $y0) }]]) }]
}
utl::info FLW 994 [format "rtl_eco: new gates legalized, %.1f um from their start at the most" $displacement]

# ----------------------------------------------------------------------------
# Timing of the patched cones
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach head $heads {
  set pin [get_pins [lindex $head 0]/D]
  report_checks -path_delay max -to $pin -format end -digits 1
  report_checks -path_delay min -to $pin -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_fix_in.odb
