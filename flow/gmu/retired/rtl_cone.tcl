# ============================================================================
# rtl_cone.tcl : gmu fan-in cones of changed registers
# ============================================================================

# Reads the netlist of the current RTL and writes, for each register that
# RTL_ECO_REGISTERS names, the gates between its D pin and the registers,
# macros and ports that feed it. The patch session (rtl_eco.tcl) copies
# these gates into the routed top, where the registers keep their names.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RTL_ECO_NETLIST)
link_design gmu
set block [ord::get_db_block]

# Registers, macros and partitions end a cone
proc cone_stops { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]
}

set registers {}
foreach pattern $::env(RTL_ECO_REGISTERS) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [cone_stops $inst] } {
      lappend registers $inst
    }
  }
}
if { ![llength $registers] } {
  error "rtl_cone: no register matches $::env(RTL_ECO_REGISTERS)"
}

# ----------------------------------------------------------------------------
# Walk back from each D pin
# ----------------------------------------------------------------------------

set gates [dict create]
set sources [dict create]
set heads {}
set pending {}
foreach register $registers {
  set net [[$register findITerm D] getNet]
  if { $net == "NULL" } {
    error "rtl_cone: [$register getName]/D is not connected"
  }
  lappend heads [list [$register getName] [$net getName]]
  lappend pending $net
}

set visited [dict create]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if { [dict exists $visited $name] } {
    continue
  }
  dict set visited $name 1
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] != 1 } {
      error "rtl_cone: $name has neither a driving gate nor one port"
    }
    dict set sources $name [list port [[lindex $ports 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if { [cone_stops $inst] } {
    dict set sources $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if { [dict exists $gates [$inst getName]] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin_net [$iterm getNet]
    if { $pin_net == "NULL" } {
      continue
    }
    lappend pins [list [[$iterm getMTerm] getName] [$pin_net getName]]
    if { [$iterm isInputSignal] } {
      lappend pending $pin_net
    }
  }
  dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------

set out [open $::env(RTL_ECO_CONE) w]
foreach head $heads {
  puts $out [list register {*}$head]
}
dict for {net source} $sources {
  puts $out [list source $net {*}$source]
}
dict for {name gate} $gates {
  puts $out [list gate $name {*}$gate]
}
close $out
utl::info FLW 990 [format "rtl_cone: %d registers, %d gates, %d source nets" \
  [llength $registers] [dict size $gates] [dict size $sources]]
