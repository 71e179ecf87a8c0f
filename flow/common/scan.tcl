# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# SDFH has no pin-compatible plain twin, so swapMaster cannot be used. Each
# DFFHQN is destroyed and an SDFH of the same name and drive takes its nets.
# SI holds the D net until the chains are stitched after placement, which
# keeps both modes correct in between.
proc scan_swap_flops { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    utl::error FLW 901 "scan swap: no port $enable_port"
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  set swapped 0
  foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $enable_net
    if { $output != "NULL" } {
      [$scan findITerm QN] connect $output
    }
    incr swapped
  }

  set others 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|DHL|DLL)} $master] } {
      utl::warn FLW 902 "scan swap: [$inst getName] ($master) has no scan twin"
      incr others
    }
  }
  utl::info FLW 903 "scan swap: $swapped flops replaced by SDFH, $others sequential cells left"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# Walks from a clock pin up through buffers, inverters and clock gates to
# the port that feeds it.
proc scan_clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach term [$net getBTerms] {
      if { [$term getIoType] == "INPUT" } {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_port_bits { block base } {
  set bits {}
  foreach term [$block getBTerms] {
    if { [regexp "^${base}\\\[(\\d+)\\\]\$" [$term getName] -> index] } {
      lappend bits [list $index $term]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# A chain input is free when its net reaches no cell input, and its output
# when a tie cell drives it. Bits that the RTL routes to partitions are
# therefore left alone.
proc scan_free_chains { block } {
  set inputs [scan_port_bits $block scan_in]
  set outputs [scan_port_bits $block scan_out]
  if { [llength $inputs] != [llength $outputs] } {
    utl::error FLW 904 "scan: [llength $inputs] scan_in bits against [llength $outputs] scan_out bits"
  }
  set free {}
  foreach in_term $inputs out_term $outputs {
    set in_net [$in_term getNet]
    set loads 0
    if { $in_net != "NULL" } {
      foreach iterm [$in_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
    }
    set out_net [$out_term getNet]
    set tied 1
    if { $out_net != "NULL" } {
      set driver [$out_net getFirstOutput]
      if { $driver != "NULL" && ![string match "TIE*" [[[$driver getInst] getMaster] getName]] } {
        set tied 0
      }
    }
    if { $loads == 0 && $tied } {
      lappend free [list $in_term $out_term]
    }
  }
  return $free
}

# The die edge nearest to a port
proc scan_port_edge { block term } {
  set die [$block getDieArea]
  set box [$term getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    [list west [expr { $x - [$die xMin] }]] [list east [expr { [$die xMax] - $x }]] \
    [list south [expr { $y - [$die yMin] }]] [list north [expr { [$die yMax] - $y }]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# Orders flops into chains that leave the edge of the scan ports and come
# back to it, so that neither port wire crosses the block. The flops are
# cut into two bands a chain, parallel to the travel away from the edge.
# A chain runs out along its first band and back along its second.
proc scan_order { flops chain_count edge } {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    switch $edge {
      east  { lappend located [list $inst [expr { -$x }] $y] }
      west  { lappend located [list $inst $x $y] }
      north { lappend located [list $inst [expr { -$y }] $x] }
      south { lappend located [list $inst $y $x] }
    }
  }
  set located [lsort -integer -index 2 $located]
  set bands [expr { 2 * $chain_count }]
  set total [llength $located]
  set chains {}
  for { set c 0 } { $c < $chain_count } { incr c } {
    set chain {}
    foreach band [list [expr { 2 * $c }] [expr { 2 * $c + 1 }]] direction {-increasing -decreasing} {
      set first [expr { $band * $total / $bands }]
      set last [expr { ($band + 1) * $total / $bands - 1 }]
      foreach item [lsort -integer $direction -index 1 [lrange $located $first $last]] {
        lappend chain [lindex $item 0]
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Whether an instance's name matches one of the patterns
proc scan_avoided { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Stitches every scan flop into the free chains. Each clock domain gets
# chains of its own, sized by its flop count, and no chain is longer than
# max_length. A chain never ends on an instance that matches one of the
# avoid_last patterns (a synchronizer's first stage).
proc scan_stitch { max_length avoid_last } {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      set root [scan_clock_root [$inst findITerm CLK]]
      if { $root == "" } {
        utl::error FLW 905 "scan: no clock port found for [$inst getName]"
      }
      dict lappend domains $root $inst
    }
  }

  set free [scan_free_chains $block]
  set chain_count [llength $free]
  set needed 0
  dict for {root flops} $domains {
    incr needed [expr { ([llength $flops] + $max_length - 1) / $max_length }]
  }
  if { $needed > $chain_count } {
    utl::error FLW 906 "scan: $needed chains of at most $max_length needed, the RTL declares $chain_count"
  }

  # chains beyond each domain's minimum go to the largest domains first
  set share [dict create]
  dict for {root flops} $domains {
    dict set share $root [expr { ([llength $flops] + $max_length - 1) / $max_length }]
  }
  for { set spare [expr { $chain_count - $needed }] } { $spare > 0 } { incr spare -1 } {
    set best ""
    set best_length 0
    dict for {root flops} $domains {
      set length [expr { double([llength $flops]) / [dict get $share $root] }]
      if { $length > $best_length } {
        set best $root
        set best_length $length
      }
    }
    dict incr share $best
  }

  set next 0
  set report {}
  dict for {root flops} $domains {
    set edge [scan_port_edge $block [lindex $free $next 0]]
    foreach chain [scan_order $flops [dict get $share $root] $edge] {
      if { [scan_avoided [lindex $chain end] $avoid_last] } {
        for { set i [expr { [llength $chain] - 2 }] } { $i >= 0 } { incr i -1 } {
          if { ![scan_avoided [lindex $chain $i] $avoid_last] } {
            set item [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            lappend chain $item
            break
          }
        }
      }
      lassign [lindex $free $next] in_term out_term
      incr next

      set previous [$in_term getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$in_term getName]]
        $in_term connect $previous
      }
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if { $previous == "NULL" } {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }

      set tie_net [$out_term getNet]
      $out_term disconnect
      $out_term connect $previous
      if { $tie_net != "NULL" && [$tie_net getBTermCount] == 0 } {
        set driver [$tie_net getFirstOutput]
        if { [$tie_net getITermCount] == 1 && $driver != "NULL" } {
          odb::dbInst_destroy [$driver getInst]
        }
        if { [$tie_net getITermCount] == 0 } {
          odb::dbNet_destroy $tie_net
        }
      }
      lappend report [list [$in_term getName] $root [llength $chain]]
    }
  }

  foreach row $report {
    lassign $row port root length
    utl::info FLW 907 [format "scan chain %-14s %-10s %5d flops" $port $root $length]
  }
  return $report
}
