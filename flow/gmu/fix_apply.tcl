# ============================================================================
# fix_apply.tcl : gmu repeaters of the fix plan, routed on the routed top
# ============================================================================

# Each line of 6_fix_plan.txt (fix.tcl) names a net, a buffer master and
# name, a place and the load pins that the buffer takes over. Only the
# new buffers are legalized and every other cell keeps its place. Only the
# changed nets are routed again, so that the wires of every other net, and
# the slews that the plan was made on, stay as they were: a whole new
# route of the top (run top-28) moved a net of 94 loads over the limit at
# FF. A detailed route of a routed top can stop on DRT-1231, a pin
# without an access point on a net whose wires were kept (run top-28, a
# flop's scan enable); that net's wires are then removed too and the route
# is run again, up to four times, after which the whole top is routed
# again as the re-route stage does. Fill is placed again at the end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_in.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(RESULTS_DIR)/6_fix_plan.txt]
set plan [split [read -nonewline $handle] \n]
close $handle
if { ![llength $plan] } {
  utl::info FLW 985 "fix: the plan is empty, so the database is written as it came"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(GMU_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
  return
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
source $::env(GMU_FLOW)/gmu/route_layers.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set changed_nets {}
set new_insts {}
foreach line $plan {
  lassign $line net_name master_name inst_name x y pins
  set net [$block findNet $net_name]
  set master [$db findMaster $master_name]
  if { $net == "NULL" || $master == "NULL" || [$block findInst $inst_name] != "NULL" } {
    error "fix: plan line cannot be made: $line"
  }
  set buffer [odb::dbInst_create $block $master $inst_name]
  set far_net [odb::dbNet_create $block ${inst_name}_net]
  $far_net setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach pin $pins {
    lassign $pin load_inst load_term
    set inst [$block findInst $load_inst]
    if { $inst == "NULL" } {
      error "fix: no instance $load_inst"
    }
    set iterm [$inst findITerm $load_term]
    if { $iterm == "NULL" || [$iterm getNet] != $net } {
      error "fix: $load_inst/$load_term is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_nets $net $far_net
  lappend new_insts $buffer
}
global_connect

# Every other cell is locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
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
  if { [dict exists $before $name] && [dict get $before $name] != [$inst getLocation] } {
    utl::warn FLW 986 "fix: $name moved in legalization"
    incr moved
  }
}
if { $moved } {
  error "fix: $moved cells that were routed moved in legalization"
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  utl::info FLW 987 [format "fix: %s placed at (%.2f, %.2f) um" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

foreach net $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_fix_congestion.rpt
source $::env(GMU_FLOW)/gmu/detail_layers.tcl

set routed 0
for { set try 1 } { $try <= 4 } { incr try } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -verbose 1 } message] } {
    set routed 1
    break
  }
  utl::warn FLW 980 "fix: detailed route try $try stopped: $message"
  if { ![regexp {DRT-1231} $message] } {
    break
  }
  # The pin is named as INSTANCE/TERMINAL in the message
  set net "NULL"
  foreach word [regexp -all -inline {[^\s():]+/[^\s():.]+} $message] {
    set pin [get_pins -quiet $word]
    if { $pin != "" } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      break
    }
  }
  if { $net == "NULL" } {
    utl::warn FLW 979 "fix: no net found in the message of try $try"
    break
  }
  utl::info FLW 978 "fix: the wires of [$net getName] are removed and the route is run again"
  global_route -start_incremental
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_fix_congestion.rpt
}

if { !$routed } {
  utl::warn FLW 977 "fix: the changed nets did not route on the routed top, so the whole top is routed again"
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
  source $::env(GMU_FLOW)/gmu/route_layers.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_fix_congestion.rpt
  utl::info FLW 989 "fix: $destroyed nets routed again"
  source $::env(GMU_FLOW)/gmu/detail_layers.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -verbose 1
}
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_fix_antennas.log
if { ![design_is_routed] } {
  error "fix: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(GMU_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
set rerouted [expr { $routed ? "only they" : "the whole top" }]
utl::info FLW 988 "fix: [llength $new_insts] repeaters made, on [llength $changed_nets] changed nets, $rerouted routed again"
