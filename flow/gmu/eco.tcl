# ============================================================================
# eco.tcl : gmu last repairs on the routed database
# ============================================================================

# Sign-off of the routed top leaves a few tens of picoseconds of setup on
# the ingress's per-peer paths, hold on a few port paths and a handful of
# slews just over the limit, all measured on extracted wires, which the
# global route's estimates did not show. They are repaired here on the
# routed database with its extracted parasitics (copied in by make as
# 6_eco_in), only the changed nets are rerouted, and the result stands as
# the finishing stage's input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 5_1_grt.sdc
read_sdc $::env(GMU_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# State before the repairs
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# The global router needs M8 named as its top layer to keep M7 over the
# partitions (route_layers.tcl); the detailed router stays on M7
remove_fillers
source $::env(GMU_FLOW)/gmu/route_layers.tcl
global_route -start_incremental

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

repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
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
# Detailed route again from the guides
# ----------------------------------------------------------------------------

# Rerouting only the changed nets and their neighbours stopped three times
# on DRT-1231, a flop's scan enable without an access point, on a net
# whose wires were kept. Every wire is therefore destroyed and the whole
# top routed again from the global route's guides.
global_route -end_incremental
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
