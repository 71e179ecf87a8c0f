# ============================================================================
# clock.tcl : clock arrivals and macro clock lead report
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
