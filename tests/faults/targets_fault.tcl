# ============================================================================
# targets_fault.tcl : deliberate layout faults for check_targets.tcl
# ============================================================================

# Reads CHECK_ODB of CHECK_LEVEL, damages one copy of it and writes it to
# FAULT_ODB. The faults of each level and the lines that check_targets.tcl
# must print for them are listed in mk/targets.mk.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. flow common scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fault { text } {
  puts "fault: $text"
}

# Flops of one chain in order, through SI pins and buffers
proc chain_flops { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for { set step 0 } { $step < 1000 && $net != "NULL" } { incr step } {
    set following "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        lappend flops $inst
        set following [[$inst findITerm QN] getNet]
        break
      }
      if { $pin == "A" && [regexp {^BUF} [[$inst getMaster] getName]] } {
        set following [[$inst findITerm Y] getNet]
      }
    }
    set net $following
  }
  return $flops
}

# The net that a chain's last element drives, the pin or port that leads
# on from it to scan_out, and that last element's instance
proc chain_end { index } {
  set block [ord::get_db_block]
  set onward [$block findBTerm "scan_out\[$index\]"]
  set net [$onward getNet]
  while { 1 } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return [list $net $onward $driver]
    }
    set onward [$driver findITerm A]
    set net [$onward getNet]
  }
}

# Takes a flop out of its chain and puts it at the end of another
proc move_to_end { flop index } {
  set before [[$flop findITerm SI] getNet]
  set after [[$flop findITerm QN] getNet]
  foreach iterm [$after getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      $iterm disconnect
      $iterm connect $before
    }
  }
  lassign [chain_end $index] last_net onward
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $last_net
  $onward disconnect
  $onward connect $after
}

# A wire along x on one layer, then through a via and along y on the next
proc add_wire { net layer_name x0 y0 x1 y1 { via_name "" } } {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y0
  if { $via_name != "" } {
    $encoder addTechVia [$tech findVia $via_name]
    $encoder addPoint $x1 $y1
  }
  $encoder end
}

# Nets of plain cells with two or more pins, for the wire faults
proc signal_nets { count } {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getITermCount] >= 2 && [$net getBTermCount] == 0 } {
      lappend found $net
      if { [llength $found] == $count } {
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if { $level == "gmu_lane" } {

  # Buffer macros removed, which takes utilization under its window
  set removed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  fault "$removed buffer macros removed"

  # LVT logic cells swapped to their SLVT twins up to 30% of the cells
  set logic 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr logic
    if { [string match "*_SL" $name] } {
      incr slvt
    } elseif { [string match "*_L" $name] } {
      lappend candidates $inst
    }
  }
  set wanted [expr { int(0.30 * $logic) - $slvt }]
  set swapped 0
  foreach inst $candidates {
    if { $swapped >= $wanted } {
      break
    }
    set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
  fault "$swapped cells swapped to SLVT"

  # Two chains shorted: the 100th flop of chain 2 drives the QN net of the
  # 100th flop of chain 5, so the rest of chain 5 is reached twice and the
  # rest of chain 2 not at all
  set from [lindex [chain_flops 2] 99]
  set onto [lindex [chain_flops 5] 99]
  set output [$from findITerm QN]
  $output disconnect
  $output connect [[$onto findITerm QN] getNet]
  fault "QN of [$from getName] shorted to that of [$onto getName]"

  # Chain 7 opened at its 200th flop
  set opened [lindex [chain_flops 7] 199]
  [$opened findITerm SI] disconnect
  fault "SI of [$opened getName] left open"

  # One net wired on M5, and one from M6 up to M7
  lassign [signal_nets 2] low_net high_net
  add_wire $low_net M5 10000 30000 12000 30000
  add_wire $high_net M6 20000 30000 22000 32000 VIA67
  fault "[$low_net getName] wired on M5, [$high_net getName] on M6 and M7"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if { $level == "gmu" } {

  # Partitions stacked from the south edge with one 20 um channel between
  # lanes 1 and 2
  set y 0
  foreach lane {0 1 2 3} {
    set inst [$block findInst "u_lane$lane"]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] $y
    set y [expr { $y + [$box yMax] - [$box yMin] + ($lane == 1 ? 20 * $dbu : 0) }]
  }
  fault "partitions moved, 20 um between u_lane1 and u_lane2"

  # A ring_clk synchronizer first stage at the end of partition chain 1,
  # and another ring_clk flop at the end of a clk chain of the top
  set meta [$block findInst {u_ring.u_status_sync.meta_q\[0\]$_DFF_P_}]
  move_to_end $meta 1
  fault "[$meta getName] moved to the end of chain 1, after u_lane0"

  set ring_flop ""
  foreach inst [$block getInsts] {
    if { ![regexp {^SDFH} [[$inst getMaster] getName]] || [string match "*meta_q*" [$inst getName]] } {
      continue
    }
    if { [scan_clock_root [$inst findITerm CLK]] != "ring_clk" } {
      continue
    }
    set pins [lmap iterm [[[$inst findITerm QN] getNet] getITerms] { [$iterm getMTerm] getName }]
    if { "SI" in $pins } {
      set ring_flop $inst
      break
    }
  }
  for { set index 68 } { $index < 84 } { incr index } {
    lassign [chain_end $index] last_net onward driver
    if { [scan_clock_root [$driver findITerm CLK]] == "clk" } {
      break
    }
  }
  move_to_end $ring_flop $index
  fault "[$ring_flop getName] moved to the end of clk chain $index"

  # Chain 0 led on from u_lane0 into u_lane1, and chain 17 straight to
  # scan_out[0]
  lassign [chain_end 0] lane0_net lane0_onward
  set lane1_input [[$block findInst u_lane1] findITerm {scan_in[0]}]
  set chain17_net [$lane1_input getNet]
  $lane1_input disconnect
  $lane1_input connect $lane0_net
  $lane0_onward disconnect
  $lane0_onward connect $chain17_net
  fault "chain 0 goes on through u_lane1, chain 17 ends on scan_out\[0\]"

  # One signal net wired on M8
  lassign [signal_nets 1] high_net
  add_wire $high_net M8 20000 30000 40000 30000
  fault "[$high_net getName] wired on M8"
}

write_db $::env(FAULT_ODB)
