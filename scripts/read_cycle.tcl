# ============================================================================
# read_cycle.tcl : buffer read-cycle slack of the routed partition
# ============================================================================

set corner $::env(READ_CYCLE_CORNER)
set report_file $::env(READ_CYCLE_REPORT)
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, so no other corner can set a delay
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set macro_view ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
  if { [string match *fakeram7_128x64* [file tail $lib]] } {
    set macro_view $lib
  }
}
if { $macro_view == "" } {
  error "read cycle: no fakeram7_128x64 Liberty in the $corner list"
}

read_db $::env(READ_CYCLE_ODB)
read_spef $::env(READ_CYCLE_SPEF)
set ::scan_en_held 0
set ::clock_tree_built 1
read_sdc $::env(READ_CYCLE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Buffer macros
# ----------------------------------------------------------------------------

set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
if { [llength $macros] != 16 } {
  error "read cycle: [llength $macros] buffer macros found, 16 expected"
}

set buffers {}
foreach macro $macros {
  set name [get_full_name $macro]
  if { ![regexp {^g_peer\[(\d+)\]\.g_leaf\.u_buffer\.u_bank([01])\.u_macro$} $name -> peer bank] } {
    error "read cycle: $name is not a bank of a per-peer buffer"
  }
  lappend buffers [list $peer $bank $name]
}
set buffers [lsort -integer -index 0 [lsort -integer -index 1 $buffers]]

# ----------------------------------------------------------------------------
# Worst path of each macro
# ----------------------------------------------------------------------------

# The read cycle starts at a macro's clock pin and ends at its own buffer's
# leaf register. Its data fanin must hold both banks of that buffer, which
# puts the endpoint behind the bank mux. Any other endpoint stops the script.
proc behind_mux { endpoint peer } {
  set prefix "g_peer\[$peer\].g_leaf.u_buffer"
  set seen {}
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    set name [get_full_name $start]
    foreach bank {0 1} {
      if { $name == "$prefix.u_bank$bank.u_macro/clk" } {
        lappend seen $bank
      }
    }
  }
  return [expr { [llength [lsort -unique $seen]] == 2 }]
}

set rows {}
foreach buffer $buffers {
  lassign $buffer peer bank name
  set clock_pin [get_pins $name/clk]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 1] 0]
    if { $path == "" } {
      error "read cycle: no $check path from $name at the $corner corner"
    }
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      error "read cycle: $check slack of $name at the $corner corner is $slack"
    }
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    if { ![regexp "^g_peer\\\[$peer\\\]\\.g_leaf\\.u_buffer\\.word\\\[\\d+\\\]\\S*/D\$" $endpoint_name] } {
      error "read cycle: the worst $check path of $name ends on $endpoint_name, not on its leaf register"
    }
    if { ![behind_mux $endpoint $peer] } {
      error "read cycle: $endpoint_name is not fed by both banks of peer $peer"
    }
    lappend rows [format "buffer %d %d %-5s %10.1f %s" $peer $bank $check $slack $endpoint_name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report_file w]
puts $stream "corner $corner"
puts $stream "database $::env(READ_CYCLE_ODB)"
puts $stream "parasitics $::env(READ_CYCLE_SPEF)"
puts $stream "constraints $::env(READ_CYCLE_SDC)"
puts $stream "macro_view $macro_view"
puts $stream [join $rows \n]
close $stream
puts "read cycle: $corner corner, [llength $rows] paths written to $report_file"
