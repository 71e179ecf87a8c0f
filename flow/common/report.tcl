# ============================================================================
# report.tcl : timing, cell mix and utilization of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set stage $::env(REPORT_STAGE)
set dir $::env(REPORT_DIR)
file mkdir $dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set logic 0
set slvt 0
set flops 0
set physical 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [$master isBlock] } {
    incr macros
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr physical
  } else {
    incr logic
    if { [string match "*_ASAP7_75t_SL" $name] } {
      incr slvt
    }
    if { [regexp {^(SDF|DFF|DHL|DLL)} $name] } {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
set slvt_share [expr { 100.0 * $slvt / $logic }]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]

foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $dir/${stage}_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $dir/${stage}_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
  -slack_max 0 -digits 1 > $dir/${stage}_setup_endpoints.rpt

# scan_en reaches every SE pin. Signoff holds it in the functional mode, the
# flow leaves it free, so its endpoints are counted apart.
set handle [open $dir/${stage}_setup_endpoints.rpt]
set endpoint_text [read $handle]
close $handle
set enable_failing 0
set enable_tns 0.0
set data_failing 0
set data_tns 0.0
set data_wns 0.0
foreach line [split $endpoint_text "\n"] {
  if { ![regexp {^(\S+) .* (-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack] } {
    continue
  }
  if { [string match "*/SE" $endpoint] } {
    incr enable_failing
    set enable_tns [expr { $enable_tns + $slack }]
  } else {
    incr data_failing
    set data_tns [expr { $data_tns + $slack }]
    set data_wns [expr { min($data_wns, $slack) }]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check is counted here and judged by make's check target
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $dir/${stage}_check_setup.rpt
set handle [open $dir/${stage}_check_setup.rpt]
set setup_text [read $handle]
close $handle
set setup_items 0
foreach line [split $setup_text "\n"] {
  if { [regexp {^\s+\S} $line] } {
    incr setup_items
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
    }
  }
}

set grid_faults 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $dir/${stage}_grid_$net.rpt } message] } {
    puts "grid check of $net: $message"
    incr grid_faults
  }
}

# check_placement stops with an error on any fault
set placement_faults [catch { check_placement -verbose -report_file_name $dir/${stage}_placement.rpt }]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $dir/${stage}_summary.txt w]
puts $summary [format "%-20s %s" design [$block getName]]
puts $summary [format "%-20s %d" logic_cells $logic]
puts $summary [format "%-20s %d" physical_cells $physical]
puts $summary [format "%-20s %d" macros $macros]
puts $summary [format "%-20s %d" flops $flops]
puts $summary [format "%-20s %d" slvt_cells $slvt]
puts $summary [format "%-20s %.1f" slvt_pct $slvt_share]
puts $summary [format "%-20s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-20s %.0f" core_area_um2 $core_area]
puts $summary [format "%-20s %.1f" utilization_pct $utilization]
puts $summary [format "%-20s %.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-20s %.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-20s %d" setup_failing $setup_failing]
puts $summary [format "%-20s %.1f" data_wns_ps $data_wns]
puts $summary [format "%-20s %.1f" data_tns_ps $data_tns]
puts $summary [format "%-20s %d" data_failing $data_failing]
puts $summary [format "%-20s %.1f" scan_enable_tns_ps $enable_tns]
puts $summary [format "%-20s %d" scan_enable_failing $enable_failing]
puts $summary [format "%-20s %.1f" hold_wns_ps $hold_wns]
puts $summary [format "%-20s %.1f" hold_tns_ps $hold_tns]
puts $summary [format "%-20s %d" check_setup_items $setup_items]
puts $summary [format "%-20s %d" open_supply_pins $open_supplies]
puts $summary [format "%-20s %d" grid_faults $grid_faults]
puts $summary [format "%-20s %d" placement_faults $placement_faults]
close $summary
puts [exec cat $dir/${stage}_summary.txt]
