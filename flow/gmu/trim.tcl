# ============================================================================
# trim.tcl : gmu last setup misses, by threshold swaps
# ============================================================================

# The ECO times its repairs before the top is routed again, so a path can
# end a picosecond or two short on the new wires. Each gate on a path with
# under 15 ps of setup slack at the slow corner takes its SLVT twin, which
# has the same footprint and pins, so no wire changes and only the GDS is
# written again. Hold at the fast corner is read after the swaps, and all
# of them are undone if it falls below 2 ps. The swaps are written to a list
# that trim_apply.tcl makes on the database, since extract_parasitics drops
# the router's patches from the database held in this session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_trim_in.odb 5_1_grt.sdc
read_sdc $::env(GMU_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted as the finishing report does, and read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_trim_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_trim_in.spef
}
set block [ord::get_db_block]

proc trim_worst { kind } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set setup_before [trim_worst max]
set hold_before [trim_worst min]
utl::info FLW 970 [format "trim: setup %.1f ps, hold %.1f ps before" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Gates on the paths
# ----------------------------------------------------------------------------

# The SDC's time unit is the ps. The flow's extraction put the clock of
# the register that the port budgets follow 8.4 ps earlier than sign-off's
# (out_ready on the make signoff run's top), hence the 15 ps.
set margin     15.0
set hold_floor 2.0
set swaps [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 \
                    -slack_max $margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      continue
    }
    if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base] } {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      continue
    }
    dict set swaps [$inst getName] [list [$master getName] [$twin getName]]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The re-route stage repairs slew on estimated wires, and a net of 92 gate
# inputs on one BUFx10 came out at 327 ps on its routed wires in run top-24,
# over the 320 ps limit. A stronger drive cures a miss of a few ps only. The driver of each pin within 5% of the limit at
# either corner takes its SLVT twin, whose stronger drive needs no new wire.
set slew_limit 320.0
set_max_transition [expr { 0.95 * $slew_limit }] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_pins 0
foreach line [split $slew_report \n] {
  if { ![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set port [get_ports -quiet $pin_name]
  if { $pin != "" } {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif { $port != "" } {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    error "trim: slew report names $pin_name, which is neither a pin nor a port"
  }
  incr slew_pins
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [dict exists $swaps [$inst getName]] } {
    continue
  }
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base] } {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    continue
  }
  dict set swaps [$inst getName] [list [$master getName] [$twin getName]]
}
utl::info FLW 974 "trim: $slew_pins pins within 5% of the slew limit"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set db [ord::get_db]
dict for {name masters} $swaps {
  [$block findInst $name] swapMaster [$db findMaster [lindex $masters 1]]
}
set setup_after [trim_worst max]
set hold_after [trim_worst min]
if { $hold_after < min($hold_before, $hold_floor) } {
  dict for {name masters} $swaps {
    [$block findInst $name] swapMaster [$db findMaster [lindex $masters 0]]
  }
  utl::warn FLW 971 [format "trim: hold fell to %.1f ps, so the %d swaps were undone" $hold_after [dict size $swaps]]
  set swaps [dict create]
  set setup_after [trim_worst max]
  set hold_after [trim_worst min]
}
set handle [open $::env(RESULTS_DIR)/6_trim_swaps.txt w]
dict for {name masters} $swaps {
  puts "trim: $name [lindex $masters 0] -> [lindex $masters 1]"
  puts $handle [list $name {*}$masters]
}
close $handle
utl::info FLW 972 [format "trim: %d gates swapped, setup %.1f ps, hold %.1f ps after" \
  [dict size $swaps] $setup_after $hold_after]
report_check_types -max_slew
