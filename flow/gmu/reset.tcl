# ============================================================================
# reset.tcl : gmu core reset registers placed among their loads
# ============================================================================

# Sourced by fence.tcl after global placement, once the ingress sits in its
# strip. Each register of the core reset moves to the middle of its loads'
# bounding box, so that its wire reaches no further than half that box
# wherever the placer happened to leave the register. Detailed placement
# legalizes the moved registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_registers { block pattern count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 960 "reset: [llength $found] registers match $pattern, $count expected"
  }
  return $found
}

proc reset_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 961 "reset: [$inst getName] drives no net"
}

proc reset_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Pins of the final loads behind a driver, through synthesis's repeaters
proc reset_loads { inst } {
  set pins {}
  foreach iterm [[reset_output_net $inst] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [reset_repeater $load] } {
      lappend pins {*}[reset_loads $load]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Middle of the bounding box of the final loads' pins
proc reset_load_middle { inst } {
  set xs {}
  set ys {}
  foreach iterm [reset_loads $inst] {
    set load [$iterm getInst]
    if { ![$load isPlaced] } {
      utl::error FLW 962 "reset: load [$load getName] of [$inst getName] is not placed"
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [$load getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 963 "reset: [$inst getName] has no loads"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] \
               [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }] \
               [expr { [lindex $xs end] - [lindex $xs 0] }] \
               [expr { [lindex $ys end] - [lindex $ys 0] }] [llength $xs]]
}

proc reset_place { block inst x y } {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A register and each repeater behind it go to the middle of their loads
proc reset_move { block inst { log 1 } } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x0 y0
  lassign [reset_load_middle $inst] x y width height loads
  reset_place $block $inst $x $y
  if { $log } {
    utl::info FLW 964 [format "reset: %s to (%.2f, %.2f) from (%.2f, %.2f), %d loads in %.1f x %.1f um" \
      [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] $loads \
      [expr { double($width) / $dbu }] [expr { double($height) / $dbu }]]
  }
  foreach iterm [[reset_output_net $inst] getITerms] {
    if { ![$iterm isOutputSignal] && [reset_repeater [$iterm getInst]] } {
      reset_move $block [$iterm getInst] 0
    }
  }
}

# ----------------------------------------------------------------------------
# Region copies
# ----------------------------------------------------------------------------

foreach inst [concat [reset_registers $block {ingress_rst_n_q*} 1] [reset_registers $block {east_rst_n_q*} 1] \
                [reset_registers $block {lane_rst_n_q*} 4]] {
  reset_move $block $inst
}

# ----------------------------------------------------------------------------
# Synchronizer
# ----------------------------------------------------------------------------

# The synchronized reset feeds every copy and the port handshakes of the
# ingress and the egress, which lie at opposite ends of the die. Both
# stages, and the inverter between them (the scan flop's output is QN),
# stand together in the middle of those loads, so that the first stage
# keeps its cycle to resolve; the pin's wire to it is asynchronous.
set sync [reset_registers $block {u_core_reset_sync.rst_n_sync*} 1]
set meta [reset_registers $block {u_core_reset_sync.meta_q*} 1]
reset_move $block $sync
reset_move $block $meta
