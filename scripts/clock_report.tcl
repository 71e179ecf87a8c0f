# ============================================================================
# clock_report.tcl : insertion delay, skew and SRAM clock lead
# ============================================================================

# Run by make through the flow's run target, one corner a session, with
# CLOCK_LEVEL, CLOCK_ODB, CLOCK_CORNER (slow or fast), CLOCK_SDC,
# CLOCK_REPORT and CLOCK_LEAD_PS in the environment. The top also reads
# CLOCK_PARTITION_REPORT, the partition's report at the same corner.

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set lead_floor $::env(CLOCK_LEAD_PS)
set lead_corner fast
file mkdir [file dirname $report_file]

set lines {}
set failures {}

proc line { text } {
  global lines
  lappend lines $text
}

proc failure { text } {
  global failures
  lappend failures $text
}

# CLOCK_LEAD_PS may be empty: the lead is then reported without a floor.
# The report is written in full even when a figure fails, and the session
# then exits non-zero
proc finish {} {
  global lines failures report_file
  line ""
  if { [llength $failures] } {
    foreach text $failures {
      line "FAIL  $text"
    }
    line "status FAIL"
  } else {
    line "status PASS"
  }
  set stream [open $report_file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
  exit [expr { [llength $failures] ? 1 : 0 }]
}

if { $level == "gmu_lane" } {
  set sram_master fakeram7_128x64
  set clocks {clk}
} elseif { $level == "gmu" } {
  set sram_master fakeram_256x128
  set clocks {clk ring_clk}
} else {
  puts "unknown level $level"
  exit 1
}
set partition_master gmu_lane

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

line "$level clock report, $corner corner"
line ""
line [format "%-12s %s" database $::env(CLOCK_ODB)]

# ----------------------------------------------------------------------------
# Tree state
# ----------------------------------------------------------------------------

# Before the tree the clock port drives its flops directly and the clocks
# are ideal. Nothing is measured then, because ideal arrivals would all
# read zero. SRAMs and partitions may hang on the port's net by design.
set unbuilt {}
foreach clock $clocks {
  set term [$block findBTerm $clock]
  if { $term == "NULL" || [$term getNet] == "NULL" } {
    failure "clock port $clock not found"
    continue
  }
  set flops 0
  set repeaters 0
  set others 0
  foreach iterm [[$term getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
      incr repeaters
    } elseif { [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
      incr flops
    } else {
      incr others
    }
  }
  line [format "%-12s %s port drives %d repeaters, %d flops or clock gates, %d other pins" \
          tree $clock $repeaters $flops $others]
  if { $flops > 0 || $repeaters == 0 } {
    lappend unbuilt $clock
  }
}
if { [llength $unbuilt] } {
  line ""
  line "The clock tree of [join $unbuilt { and }] is not built in this database."
  line "Its clocks are ideal, so no insertion delay, skew or SRAM lead is reported."
  failure "clock tree not built ([join $unbuilt {, }])"
  finish
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::scan_en_held 0
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
line [format "%-12s %s, scan_en held at 0, clocks propagated" constraints $::env(CLOCK_SDC)]

set wired 0
set routable 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  incr routable
  if { [$net getWire] != "NULL" } {
    incr wired
  }
}

# The SPEF is read after the SDC, since a load set later would be timed
# without it
if { $wired == $routable } {
  set spef_file [file rootname $report_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  line [format "%-12s %s" parasitics "extracted from the routing ([file tail $::env(RCX_RULES)])"]
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  line [format "%-12s %s" parasitics "estimated from placement ($wired of $routable nets wired)"]
}
line [format "%-12s %s" arrivals "rising edge in ps, late for insertion delay and skew, early for the lead"]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late (max) or early (min) arrival of the rising clock edge at a pin. A
# pin that no clock reaches, such as a macro clock pin taken off its net,
# reads 0 in OpenSTA, so it is returned empty here.
proc arrival { pin side } {
  if { [llength [get_property $pin clocks]] == 0 } {
    return ""
  }
  set value [get_property $pin arrival_${side}_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# count, min, mean and max of a list of arrivals
proc spread { values } {
  set count [llength $values]
  if { $count == 0 } {
    return {0 {} {} {}}
  }
  set total [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr { $total / $count }] [tcl::mathfunc::max {*}$values]]
}

proc row { clock group figures } {
  lassign $figures count low mean high
  if { $count == 0 } {
    line [format "%-9s %-20s %6d %9s %9s %9s %9s" $clock $group 0 - - - -]
  } else {
    line [format "%-9s %-20s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high [expr { $high - $low }]]
  }
}

proc late_arrivals { clock group pins } {
  set values {}
  set missing 0
  foreach pin $pins {
    set value [arrival $pin max]
    if { $value == "" } {
      incr missing
    } else {
      lappend values $value
    }
  }
  if { $missing } {
    failure "$clock $group: $missing clock pins have no arrival"
  }
  return $values
}

set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == $sram_master } {
    lappend sram_pins [list [$inst getName] [get_pins "[$inst getName]/clk"]]
  } elseif { $master == $partition_master } {
    lappend partition_pins [list [$inst getName] [get_pins "[$inst getName]/clk"]]
  }
}
set sram_pins [lmap item [lsort -index 0 $sram_pins] { lindex $item 1 }]
set partition_pins [lmap item [lsort -index 0 $partition_pins] { lindex $item 1 }]

# ----------------------------------------------------------------------------
# Partition registers from the partition's own report
# ----------------------------------------------------------------------------

if { $level == "gmu" } {
  set partition_report $::env(CLOCK_PARTITION_REPORT)
  set partition_latency {}
  if { ![file exists $partition_report] } {
    failure "partition report $partition_report not found"
  } else {
    set stream [open $partition_report]
    set partition_text [read $stream]
    close $stream
    if { ![regexp -line "^$partition_master clock report, $corner corner\$" $partition_text] } {
      failure "$partition_report is not the $partition_master report of the $corner corner"
    } elseif { ![regexp -line {^clk\s+flops\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} \
                   $partition_text -> count low mean high] } {
      failure "no clk flops row in $partition_report"
    } else {
      set partition_latency [list $count $low $mean $high]
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

line ""
line [format "%-9s %-20s %6s %9s %9s %9s %9s" clock sinks count min mean max skew]
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    failure "the SDC defines no clock $clock"
    continue
  }
  set flop_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [regexp {^(SDF|DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend flop_pins $pin
    }
  }
  set flop_values [late_arrivals $clock flops $flop_pins]
  row $clock flops [spread $flop_values]
  if { [llength $flop_pins] == 0 } {
    failure "$clock reaches no flop"
  }

  if { $clock == "clk" } {
    row $clock "SRAM clock pins" [spread [late_arrivals $clock "SRAM clock pins" $sram_pins]]
  }

  if { $clock == "clk" && $level == "gmu" } {
    set pin_values [late_arrivals $clock "partition clock pins" $partition_pins]
    row $clock "partition clock pins" [spread $pin_values]
    if { [llength $partition_latency] && [llength $pin_values] } {
      lassign $partition_latency count low mean high
      lassign [spread $pin_values] pin_count pin_low pin_mean pin_high
      set inside [list [expr { $count * $pin_count }] [expr { $pin_low + $low }] \
                    [expr { $pin_mean + $mean }] [expr { $pin_high + $high }]]
      row $clock "partition flops" $inside

      lassign [spread $flop_values] top_count top_low top_mean top_high
      set all_count [expr { $top_count + [lindex $inside 0] }]
      set all_mean [expr { ($top_count * $top_mean + [lindex $inside 0] * [lindex $inside 2]) / $all_count }]
      row $clock "all flops" [list $all_count [expr { min($top_low, [lindex $inside 1]) }] $all_mean \
                                [expr { max($top_high, [lindex $inside 3]) }]]
    }
  }
}

# report_clock_skew -clocks reads an unset variable in this OpenSTA, so
# every clock is reported at once and the text is split by clock
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_text [sta::redirect_string_end]
set skew_of [dict create]
set current ""
foreach text_line [split $skew_text "\n"] {
  if { [regexp {^Clock (\S+)$} $text_line -> current] } {
    continue
  }
  if { $current != "" && [regexp {^\s*([-0-9.]+) setup skew} $text_line -> figure] } {
    dict set skew_of $current $figure
  }
}
set skew_figures {}
foreach clock $clocks {
  if { [dict exists $skew_of $clock] } {
    lappend skew_figures [format "%s %.1f ps" $clock [dict get $skew_of $clock]]
  } else {
    failure "report_clock_skew gave no setup skew for $clock"
  }
}
line ""
line "report_clock_skew, setup, with uncertainty and CRPR: [join $skew_figures {, }]"
if { $level == "gmu" } {
  line "Partition flops add the partition's own latency from its clk port, as its report"
  line "gives it with the SDC's driving cell, to each partition clock pin."
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The lead is the earliest early arrival at the registers that launch into
# an SRAM's address, enable and data pins, less the early arrival at its
# own clock pin, as the flow sets it. The hold check at the SRAM inputs
# also derates the part of the tree that the two do not share, which this
# figure leaves out.
line ""
line [format "%-44s %9s %6s %9s %9s %9s %6s" SRAM registers others earliest "SRAM clk" lead hold]
set leads {}
set hold_total 0
foreach clock_pin $sram_pins {
  set name [get_full_name [get_cells -of_objects $clock_pin]]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != "clk" } {
      lappend inputs $pin
    }
  }
  set launching {}
  set others 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_register_clock] } {
      lappend launching $start
    } else {
      incr others
    }
  }
  set earliest ""
  foreach pin $launching {
    set value [arrival $pin min]
    if { $value != "" && ($earliest == "" || $value < $earliest) } {
      set earliest $value
    }
  }
  set own [arrival $clock_pin min]
  if { $own == "" } {
    failure "$name: no clock reaches its clock pin"
    continue
  }
  if { $earliest == "" } {
    failure "$name: no clocked register launches into it"
    continue
  }
  set lead [expr { $earliest - $own }]
  lappend leads $lead

  # hold buffers in the strings that repair put ahead of the SRAM's
  # inputs, named hold<n> by the resizer; each input's driver is followed
  # back while it is such a buffer
  set hold 0
  foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    while { $net != "" } {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      if { ![regexp {^hold[0-9]+$} [get_full_name $cell]] } {
        break
      }
      incr hold
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  incr hold_total $hold
  line [format "%-44s %9d %6d %9.1f %9.1f %9.1f %6d" $name [llength $launching] $others $earliest $own $lead $hold]
}
line "Registers launch into the SRAM inputs. Others are startpoints that are no"
line "register, such as undriven inputs, and take no part in the lead. Hold"
line "counts the hold buffers in the strings that drive the SRAM's inputs."
line [format "hold buffers on SRAM inputs: %d over %d SRAMs" $hold_total [llength $leads]]

line ""
if { [llength $leads] == 0 } {
  failure "no SRAM lead measured"
} else {
  set least [tcl::mathfunc::min {*}$leads]
  if { $lead_floor == "" } {
    line [format "least SRAM lead %.1f ps at the %s corner, reported without a floor" $least $corner]
  } elseif { $corner == $lead_corner } {
    line [format "least SRAM lead %.1f ps, at least %s ps required at the %s corner" $least $lead_floor $lead_corner]
    if { $least < $lead_floor } {
      failure [format "SRAM lead %.1f ps is below %s ps" $least $lead_floor]
    }
  } else {
    line [format "least SRAM lead %.1f ps, no limit at this corner (%s ps at %s)" $least $lead_floor $lead_corner]
  }
}

finish
