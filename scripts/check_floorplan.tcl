# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl with CHECK_LEVEL (gmu_lane or
# gmu), CHECK_ODB and CHECK_CONFIG (the level's config.mk) in the
# environment. Every miss is printed and the exit code is 1.

set level $::env(CHECK_LEVEL)
set config_file $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc miss { text } {
  global misses
  incr misses
  puts "MISS  $text"
}

proc pass { text } {
  global checks
  incr checks
  puts "ok    $text"
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

if { $level == "gmu_lane" } {
  set utilization_range {48.0 57.0}
  set top_layer M6
  set pin_rules {
    {^in_}   west
    {^out_}  east
    {^cfg_}  east
    {^stat_} east
    {^scan_} east
    {^rst_n$} east
    {^clk$}  south
  }
} elseif { $level == "gmu" } {
  set utilization_range {0.0 100.0}
  set top_layer M7
  set pin_rules {
    {^in_}    west
    {^out_}   east
    {^ring_}  north
    {^scan_}  south
    {^rst_n$} south
    {^clk$}   south
  }
} else {
  puts "MISS  unknown level $level"
  exit 1
}

set chain_limit 500

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream

if { ![dict exists $settings MAX_ROUTING_LAYER] } {
  miss "routing layers: MAX_ROUTING_LAYER is not set in $config_file"
} elseif { [dict get $settings MAX_ROUTING_LAYER] != $top_layer } {
  miss "routing layers: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
} else {
  pass "routing layers: signals end on $top_layer"
}

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set cell_area [expr { $cell_area + $area }]
  } elseif { [$master isCore] || [$master isEndCap] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * $cell_area / $core_area }]
lassign $utilization_range low high
if { $utilization < $low || $utilization > $high } {
  miss [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# No standard cell may sit inside a macro's keep-out of 1 um
set keepout [expr { round(1.0 * $dbu) }]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $keepout }]
  set y0 [expr { [$box yMin] - $keepout }]
  set x1 [expr { [$box xMax] + $keepout }]
  set y1 [expr { [$box yMax] + $keepout }]
  foreach inst $cells {
    if { [[$inst getMaster] isEndCap] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      incr intruders
      if { $intruders <= 5 } {
        miss "keep-out: [$inst getName] lies within 1 um of [$macro getName]"
      }
    }
  }
}
if { $intruders == 0 } {
  pass "keep-outs: no cell within 1 um of [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set wrong 0
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] == "POWER" || [$term getSigType] == "GROUND" } {
    continue
  }
  set side ""
  foreach {pattern edge} $pin_rules {
    if { [regexp $pattern $name] } {
      set side $edge
      break
    }
  }
  if { $side == "" } {
    miss "pins: $name has no side in the plan"
    continue
  }
  set found ""
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] <= [$die xMin] } { set found west }
      if { [$box xMax] >= [$die xMax] } { set found east }
      if { [$box yMin] <= [$die yMin] } { set found south }
      if { [$box yMax] >= [$die yMax] } { set found north }
    }
  }
  incr counted
  if { $found != $side } {
    incr wrong
    if { $wrong <= 5 } {
      miss "pins: $name is on the [expr { $found == "" ? "inside" : $found }] edge, not $side"
    }
  }
}
if { $wrong == 0 } {
  pass "pins: $counted ports on their planned edges"
} elseif { $wrong > 5 } {
  miss "pins: [expr { $wrong - 5 }] more ports off their edges"
}

# ----------------------------------------------------------------------------
# Macro places and orientation
# ----------------------------------------------------------------------------

set bad_macros 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  set expect ""
  if { $level == "gmu_lane" } {
    if { ![regexp {u_bank([01])} $name -> bank] } {
      miss "macros: $name is not a buffer bank"
      incr bad_macros
      continue
    }
    set expect R0
    if { $bank == 0 && [$box yMax] != [$die yMax] } {
      miss "macros: $name (bank 0) is not flush with the north edge"
      incr bad_macros
    }
    if { $bank == 1 && [$box yMin] != [$die yMin] } {
      miss "macros: $name (bank 1) is not flush with the south edge"
      incr bad_macros
    }
  } elseif { $master == "gmu_lane" } {
    set expect R0
    if { ![regexp {(\d)} $name -> lane] } {
      miss "macros: partition $name has no lane number"
      incr bad_macros
      continue
    }
    set partition_y($lane) [$box yMin]
    set partition_top($lane) [$box yMax]
  } elseif { $master == "fakeram_256x128" } {
    if { ![regexp {(\d)} $name -> lane] } {
      miss "macros: result bank $name has no lane number"
      incr bad_macros
      continue
    }
    set expect [expr { $lane % 2 ? "R0" : "MY" }]
    if { $lane % 2 && [$box xMax] != [$die xMax] } {
      miss "macros: $name (odd lane) does not have its back on the east edge"
      incr bad_macros
    }
  }
  if { $expect != "" && $orient != $expect } {
    miss "macros: $name is $orient, not $expect"
    incr bad_macros
  }
}
if { $level == "gmu" } {
  for { set lane 1 } { $lane < 4 } { incr lane } {
    set below [expr { $lane - 1 }]
    if { ![info exists partition_y($lane)] || ![info exists partition_y($below)] } {
      miss "macros: partition $lane or $below is missing"
      incr bad_macros
      continue
    }
    set channel [um [expr { $partition_y($lane) - $partition_top($below) }]]
    if { $channel < 0 || $channel > 12.0 } {
      miss [format "channels: %.2f um between lanes %d and %d, not 0 to 12 um" $channel $below $lane]
      incr bad_macros
    } else {
      pass [format "channels: %.2f um between lanes %d and %d" $channel $below $lane]
    }
  }
}
if { $bad_macros == 0 } {
  pass "macros: [llength $macros] placed and oriented as planned"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in port through SI and QN, across
# buffers and inverters, to its scan_out port.
proc scan_flop { inst } {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc next_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output { inst } {
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] } {
      return [$output getNet]
    }
  }
  return "NULL"
}

# Whether a net reaches an SI pin or a scan_out port through repeaters.
# A flop's output also feeds functional buffers, which lead elsewhere.
proc reaches_scan { net depth } {
  if { $net == "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[} [$bterm getName]] } {
      return 1
    }
  }
  foreach iterm [next_sinks $net] {
    if { [scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] == "SI" } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [next_sinks $net] {
    set inst [$iterm getInst]
    if { [repeater $inst] && [reaches_scan [repeater_output $inst] [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

set flops_total 0
foreach inst [$block getInsts] {
  if { [scan_flop $inst] } {
    incr flops_total
  }
}

set on_chain 0
set chains 0
set chain_misses 0
foreach term [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain] } {
    continue
  }
  incr chains
  set net [$term getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  for { set step 0 } { $step < 20000 && $net != "NULL" } { incr step } {
    set out_port ""
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[} [$bterm getName]] } {
        set out_port [$bterm getName]
      }
    }
    if { $out_port != "" } {
      set ended 1
      break
    }
    set following "NULL"
    foreach iterm [next_sinks $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [scan_flop $inst] && $pin == "SI" } {
        incr length
        set last [$inst getName]
        set clock_net [[$inst findITerm CLK] getNet]
        if { $clock_net != "NULL" } {
          lappend clocks [$clock_net getName]
        }
        set following [[$inst findITerm QN] getNet]
        break
      }
    }
    if { $following == "NULL" } {
      foreach iterm [next_sinks $net] {
        set inst [$iterm getInst]
        if { [repeater $inst] && [reaches_scan [repeater_output $inst] 8] } {
          set following [repeater_output $inst]
          break
        }
      }
    }
    set net $following
  }
  incr on_chain $length
  if { !$ended } {
    miss "chains: scan_in\[$chain\] does not reach a scan_out port"
    incr chain_misses
    continue
  }
  if { $length == 0 || $length > $chain_limit } {
    miss "chains: scan_in\[$chain\] holds $length flops, not 1 to $chain_limit"
    incr chain_misses
  }
  if { [llength [lsort -unique $clocks]] > 1 } {
    miss "chains: scan_in\[$chain\] mixes clock nets [lsort -unique $clocks]"
    incr chain_misses
  }
  if { [regexp {meta} $last] } {
    miss "chains: scan_in\[$chain\] ends on a synchronizer's first stage ($last)"
    incr chain_misses
  }
}
if { $chains == 0 } {
  miss "chains: no scan_in port"
} elseif { $on_chain != $flops_total } {
  miss "chains: $on_chain of $flops_total scan flops are on a chain"
} elseif { $chain_misses == 0 } {
  pass "chains: $chains chains hold all $flops_total scan flops, none over $chain_limit"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "check_floorplan %s: %d passed, %d failed" $level $checks $misses]
if { $misses > 0 } {
  exit 1
}
