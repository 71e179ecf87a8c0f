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
# keep their pins' access. Detailed routing of run top-16's ECO stopped on
# DRT-1231 at u_histogram.count_q[0][170] SE in each of three tries: after
# a free legalization, with every neighbour of a changed cell rerouted too,
# and with this hold. The cause is not found yet.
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

# ----------------------------------------------------------------------------
# Reroute the nets of every new, resized or moved cell
# ----------------------------------------------------------------------------

# Cells beside a changed cell are rerouted too, since a pin of an untouched
# neighbour can lose its access point in an ECO (DRT-1231)
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    lappend moved $inst
  }
}
set bin [expr { round(5.0 * [$block getDbUnitsPerMicron]) }]
set bins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]" $inst
}
set margin [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
set touched [dict create]
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins "$bx,$by"] } {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set other_box [$other getBBox]
        if { [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1 } {
          dict set touched $other 1
        }
      }
    }
  }
}
set changed {}
foreach inst [dict keys $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "eco: [llength $moved] cells new, resized or moved, [dict size $touched] with their neighbours, [dict size $changed] nets rerouted"

global_route -end_incremental
source $::env(GMU_FLOW)/gmu/detail_layers.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(GMU_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
