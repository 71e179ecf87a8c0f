# ============================================================================
# check_targets.tcl : routed level against the layout targets
# ============================================================================

# openroad -exit scripts/check_targets.tcl with CHECK_LEVEL (gmu_lane or gmu)
# and CHECK_ODB in the environment. Each target prints one line with its
# value and limit, and any miss gives exit code 1.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow common scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc miss { target value limit {detail ""} } {
  global misses
  incr misses
  puts [format "MISS  %-24s %-30s %-22s %s" $target $value $limit $detail]
}

proc pass { target value limit {detail ""} } {
  global checks
  incr checks
  puts [format "ok    %-24s %-30s %-22s %s" $target $value $limit $detail]
}

proc note { text } {
  puts "      $text"
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ----------------------------------------------------------------------------
# Limits by level
# ----------------------------------------------------------------------------

# The utilization window is the floorplan check's
if { $level == "gmu_lane" } {
  set utilization_range {48.0 57.0}
  set signal_layer_limit 6
  set supply_layer_limit 6
} elseif { $level == "gmu" } {
  set utilization_range {}
  set signal_layer_limit 7
  set supply_layer_limit 9
} else {
  puts "MISS  unknown level $level"
  exit 1
}

set channel_limit 12.0
set slvt_limit 25.0
set chain_limit 500
set partition_master gmu_lane
set sync_first_stage {(^|\.)u_[^.]*sync[^.]*\.meta_q}

puts [format "%-5s %-24s %-30s %-22s" "" target value limit]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as placed. Filler and decap cells
# are left out, since they fill every free site after routing.
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  if { [$master isBlock] || [$master isCore] || [$master isEndCap] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  if { [$master isBlock] || [regexp {^TAPCELL} $name] } {
    continue
  }
  incr logic
  if { [string match "*_SL" $name] } {
    incr slvt
  }
}
set utilization [expr { 100.0 * $cell_area / $core_area }]
set value [format "%.1f%%" $utilization]
if { $utilization_range == {} } {
  note [format "utilization %s, partitions and banks counted (no target at this level)" $value]
} else {
  lassign $utilization_range low high
  set limit [format "%.0f to %.0f%%" $low $high]
  if { $utilization < $low || $utilization > $high } {
    miss utilization $value $limit
  } else {
    pass utilization $value $limit
  }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if { $level == "gmu" } {
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $partition_master } {
      set box [$inst getBBox]
      lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set limit [format "0 to %.0f um" $channel_limit]
  if { [llength $partitions] != 4 } {
    miss channels "[llength $partitions] partitions" "4 partitions"
  }
  set partitions [lsort -integer -index 2 $partitions]
  for { set i 1 } { $i < [llength $partitions] } { incr i } {
    lassign [lindex $partitions [expr { $i - 1 }]] below_name below_x0 below_y0 below_x1 below_y1
    lassign [lindex $partitions $i] above_name above_x0 above_y0 above_x1 above_y1
    set target "channel $below_name-$above_name"
    if { $above_x0 >= $below_x1 || $above_x1 <= $below_x0 } {
      miss $target "not in one column" $limit
      continue
    }
    set channel [um [expr { $above_y0 - $below_y1 }]]
    set value [format "%.2f um" $channel]
    if { $channel < 0 || $channel > $channel_limit } {
      miss $target $value $limit
    } else {
      pass $target $value $limit
    }
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Logic cells exclude macros, partitions, taps, filler and decap, as in the
# placement report
set share [expr { $logic ? 100.0 * $slvt / $logic : 0.0 }]
set value [format "%.1f%% (%d of %d)" $share $slvt $logic]
set limit [format "at most %.0f%%" $slvt_limit]
if { $logic == 0 } {
  miss "SLVT share" "no logic cells" $limit
} elseif { $share > $slvt_limit } {
  miss "SLVT share" $value $limit
} else {
  pass "SLVT share" $value $limit
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# What a chain net leads to through buffers and inverters: SI pins of scan
# flops, scan_in pins of partitions and scan_out ports
proc scan_successors { net } {
  global partition_master
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $bterm $index]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF} [[$inst getMaster] getName]] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [[$inst getMaster] getName] == $partition_master && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        lappend found [list partition $inst $index]
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc successor_name { item } {
  lassign $item kind object index
  switch $kind {
    port      { return [$object getName] }
    flop      { return [$object getName] }
    partition { return "[$object getName]/scan_in\[$index\]" }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    lappend flops $inst
  }
}

set chain_of [dict create]
set chain_length [dict create]
set chain_roots [dict create]
set chain_partition [dict create]
set chains {}
set chain_misses 0
set root_of [dict create]
foreach term [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index] } {
    continue
  }
  lappend chains $index
  set start "scan_in\[$index\]"
  set net [$term getNet]
  set length 0
  set roots {}
  set partition ""
  set last ""
  set end ""
  set fault ""
  while { $fault == "" && $end == "" } {
    if { $net == "NULL" } {
      set fault [list "open after $length flops" "(at an unconnected pin)"]
      break
    }
    set next [scan_successors $net]
    if { [llength $next] == 0 } {
      set fault [list "open after $length flops" "(at net [$net getName])"]
      break
    }
    if { [llength $next] > 1 } {
      set names [lmap item $next { successor_name $item }]
      set fault [list "forks" "(at net [$net getName] into [join [lrange $names 0 2] {, }])"]
      break
    }
    lassign [lindex $next 0] kind object pin_index
    switch $kind {
      port {
        set end $pin_index
      }
      partition {
        if { $partition != "" } {
          set fault [list "two partitions" "($partition and [$object getName])"]
          break
        }
        set partition "[$object getName]/scan_in\[$pin_index\]"
        set out_pin [$object findITerm "scan_out\[$pin_index\]"]
        set net [expr { $out_pin == "NULL" ? "NULL" : [$out_pin getNet] }]
      }
      flop {
        set name [$object getName]
        if { [dict exists $chain_of $name] } {
          set fault [list "flop reached twice" "($name, already on scan_in\[[dict get $chain_of $name]\])"]
          break
        }
        dict set chain_of $name $index
        incr length
        set last $name
        if { ![dict exists $root_of $name] } {
          dict set root_of $name [scan_clock_root [$object findITerm CLK]]
        }
        lappend roots [dict get $root_of $name]
        set net [[$object findITerm QN] getNet]
      }
    }
  }

  set roots [lsort -unique $roots]
  dict set chain_length $index $length
  dict set chain_roots $index $roots
  dict set chain_partition $index $partition
  if { $fault != "" } {
    miss "chain $start" [lindex $fault 0] "scan_in to scan_out" [lindex $fault 1]
    incr chain_misses
    continue
  }
  if { $end != $index } {
    miss "chain $start" "ends on scan_out\[$end\]" "scan_out\[$index\]"
    incr chain_misses
  }
  if { $partition != "" && $length > 0 } {
    miss "chain $start" "top flops and a partition" "one level a chain" "($length top flops, $partition)"
    incr chain_misses
  }
  if { $partition == "" && $length == 0 } {
    miss "chain $start" "no flops" "1 to $chain_limit flops"
    incr chain_misses
  }
  if { $length > $chain_limit } {
    miss "chain $start" "$length flops" "at most $chain_limit flops"
    incr chain_misses
  }
  if { [llength $roots] > 1 || "" in $roots } {
    miss "chain $start" "clocks [join $roots {, }]" "one clock a chain" \
      [expr { "" in $roots ? "(a flop's clock reaches no port)" : "" }]
    incr chain_misses
  }
  if { $last != "" && [regexp $sync_first_stage $last] } {
    miss "chain $start" "ends on a first stage" "no synchronizer end" "($last)"
    incr chain_misses
  }
}

# Chain summary
set own [list]
set through [list]
foreach index $chains {
  if { [dict exists $chain_partition $index] && [dict get $chain_partition $index] != "" } {
    lappend through $index
  } elseif { [dict exists $chain_length $index] } {
    lappend own [dict get $chain_length $index]
  }
}
if { [llength $chains] == 0 } {
  miss "scan chains" "no scan_in port" "chains present"
} else {
  set lengths [lsort -integer $own]
  set value [format "%d chains, %d to %d flops" [llength $lengths] [lindex $lengths 0] [lindex $lengths end]]
  set detail [expr { [llength $through] ? "([llength $through] more pass through partitions)" : "" }]
  if { $chain_misses } {
    miss "scan chains" $value "at most $chain_limit flops" "($chain_misses chain faults above)"
  } else {
    pass "scan chains" $value "at most $chain_limit flops" $detail
  }
}

# Every flop on exactly one chain
set unchained {}
foreach inst $flops {
  if { ![dict exists $chain_of [$inst getName]] } {
    lappend unchained [$inst getName]
  }
}
set value "[dict size $chain_of] of [llength $flops] flops"
if { [llength $unchained] } {
  miss "flops on a chain" $value "every flop" "(first: [join [lrange $unchained 0 2] {, }])"
} else {
  pass "flops on a chain" $value "every flop"
}

# Clock domains by chain
set domains [dict create]
foreach index $chains {
  if { [dict exists $chain_roots $index] } {
    foreach root [dict get $chain_roots $index] {
      dict lappend domains $root $index
    }
  }
}
set mixed 0
foreach index $chains {
  if { [dict exists $chain_roots $index] && [llength [dict get $chain_roots $index]] > 1 } {
    incr mixed
  }
}
set value [join [lmap {root list} $domains { format "%s %d" [expr { $root == "" ? "no port" : $root }] [llength $list] }] ", "]
if { $mixed } {
  miss "chain clocks" "$mixed of [dict size $chain_roots] chains mixed" "one clock a chain" "($value chains)"
} else {
  pass "chain clocks" [expr { $value == "" ? "none" : "$value chains" }] "one clock a chain"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Each signal wire is decoded shape by shape. A via counts with its upper
# layer.
set decoder [odb::dbWireDecoder]
set used [dict create]
set over {}
set unrouted 0
set routed 0
set routable 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set terminals [expr { [$net getITermCount] + [$net getBTermCount] }]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { $terminals > 1 } {
      incr routable
      incr unrouted
    }
    continue
  }
  incr routable
  incr routed
  set top 0
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set layer [[$decoder getVia] getTopLayer]
    } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set level_number [$layer getRoutingLevel]
    if { $level_number > $top } {
      set top $level_number
    }
  }
  dict incr used $top
  if { $top > $signal_layer_limit } {
    lappend over [list [$net getName] $top]
  }
}

# Ports are pins of the level's own abstract, so they follow the signals
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      if { $level_number > $signal_layer_limit } {
        lappend over [list "port [$term getName]" $level_number]
      }
    }
  }
}

set highest [expr { [dict size $used] ? [tcl::mathfunc::max {*}[dict keys $used]] : 0 }]
set limit "M1 to M$signal_layer_limit"
if { $routed == 0 } {
  miss "signal layers" "no signal wiring" $limit "(not a routed database: layers not judged)"
} else {
  set value "M$highest highest, $routed nets"
  if { [llength $over] } {
    set names [lmap item [lrange $over 0 2] { format "%s on M%d" {*}$item }]
    miss "signal layers" "[llength $over] above M$signal_layer_limit" $limit "([join $names {, }])"
  } else {
    pass "signal layers" $value $limit
  }
  if { $unrouted } {
    miss "signal routing" "$unrouted of $routable nets unwired" "every net wired" "(layers not judged on them)"
  }
}

# Supply straps and rings
set supply_used [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set layer [[expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set supply_used [$layer getRoutingLevel] 1
    }
  }
}
set supply_top [expr { [dict size $supply_used] ? [tcl::mathfunc::max {*}[dict keys $supply_used]] : 0 }]
set value [join [lmap number [lsort -integer [dict keys $supply_used]] { format M%d $number }] " "]
if { $supply_top == 0 } {
  miss "supply layers" "no supply wiring" "M1 to M$supply_layer_limit"
} elseif { $supply_top > $supply_layer_limit } {
  miss "supply layers" $value "M1 to M$supply_layer_limit"
} else {
  pass "supply layers" $value "M1 to M$supply_layer_limit"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "check_targets %s: %d passed, %d failed" $level $checks $misses]
if { $misses > 0 } {
  exit 1
}
