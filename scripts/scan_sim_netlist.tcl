# ============================================================================
# scan_sim_netlist.tcl : netlist and scan chain table of one level
# ============================================================================

# openroad -exit scripts/scan_sim_netlist.tcl with SCAN_SIM_DB (database),
# SCAN_SIM_DIR (output folder) and, at the top, SCAN_SIM_BLOCK_CHAINS (the
# partition's chains.txt) in the environment. Writes netlist.v, masters.txt
# and chains.txt. A chain that cannot be followed is written with length -1,
# which the testbench reports as a miss.

read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(SCAN_SIM_DIR)
file mkdir $out_dir

proc sequential_master { master } {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc scan_master { master } {
  return [regexp {^SDF} [$master getName]]
}

proc repeater_master { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc inverter_master { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

# A hardened partition, as opposed to a memory macro, has scan ports
proc partition_master { master } {
  return [expr { [$master isBlock] && [$master findMTerm {scan_in[0]}] != "NULL" }]
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Each line of the partition's table: chain index, clock port, flops, inversion
set block_chains [dict create]
set block_flops 0
if { [info exists ::env(SCAN_SIM_BLOCK_CHAINS)] && $::env(SCAN_SIM_BLOCK_CHAINS) != "" } {
  set stream [open $::env(SCAN_SIM_BLOCK_CHAINS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^flops\s+(\d+)} $line -> count] } {
      set block_flops $count
    } elseif { [regexp {^chain\s+(\d+)\s+(\S+)\s+(-?\d+)\s+(\d)} $line -> index clock length inversion] } {
      dict set block_chains $index [list $clock $length $inversion]
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells without signal pins (taps, fillers, decaps) have no model
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set leaf_masters {}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical $name
  } else {
    lappend leaf_masters [list $name [$master getType] $count]
  }
}

if { [llength $physical] > 0 } {
  write_verilog -remove_cells $physical $out_dir/netlist.v
} else {
  write_verilog $out_dir/netlist.v
}

set stream [open $out_dir/masters.txt w]
foreach row [lsort -index 0 $leaf_masters] {
  puts $stream [format "%-28s %-8s %6d" {*}$row]
}
close $stream

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# Follows a clock pin up through buffers, inverters and clock gates to a port
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return none
    }
    foreach term [$net getBTerms] {
      if { [$term getIoType] == "INPUT" } {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match "ICG*" [$master getName]] } {
      set iterm [$inst findITerm CLK]
    } elseif { [repeater_master $master] } {
      set iterm [$inst findITerm A]
    } else {
      return none
    }
  }
  return none
}

# ----------------------------------------------------------------------------
# Chain loads of a net
# ----------------------------------------------------------------------------

# Returns {kind object inversion} for every scan load reached from the net
# through buffers and inverters: a flop's SI (flop), a partition's scan_in
# pin (block) or a scan_out port (port). Functional loads are skipped.
proc chain_loads { net inversion } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [partition_master $master] } {
      if { [regexp {^scan_in\[(\d+)\]$} $pin] } {
        lappend loads [list block $iterm $inversion]
      }
    } elseif { [scan_master $master] } {
      if { $pin == "SI" } {
        lappend loads [list flop $inst $inversion]
      }
    } elseif { [repeater_master $master] && $pin == "A" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[chain_loads [$output getNet] \
            [expr { $inversion ^ [inverter_master $master] }]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if { [$term getIoType] == "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$term getName]] } {
      lappend loads [list port $term $inversion]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Flops of the level, those inside each partition instance included
set flops 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [sequential_master $master] } {
    incr flops
  } elseif { [partition_master $master] } {
    incr partitions
  }
}
if { $partitions > 0 && [dict size $block_chains] == 0 } {
  puts "FAIL  $level holds $partitions partitions, but no partition chain table was given"
  exit 1
}
set level_flops [expr { $flops + $partitions * $block_flops }]

set inputs {}
foreach term [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$term getName] -> index] } {
    lappend inputs [list $index $term]
  }
}
set inputs [lsort -integer -index 0 $inputs]

set visited [dict create]
set rows {}
set on_chain 0
foreach input $inputs {
  lassign $input index term
  set net [$term getNet]
  set length 0
  set inversion 0
  set clocks {}
  set fault ""

  while { $fault == "" } {
    if { $net == "NULL" } {
      set fault "open net after $length flops"
      break
    }
    set loads [chain_loads $net 0]
    if { [llength $loads] != 1 } {
      set fault "[llength $loads] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object path_inversion
    set inversion [expr { $inversion ^ $path_inversion }]

    if { $kind == "port" } {
      regexp {^scan_out\[(\d+)\]$} [$object getName] -> out_index
      if { $out_index != $index } {
        set fault "reaches scan_out\[$out_index\]"
      }
      break
    }

    if { $kind == "flop" } {
      set key [$object getName]
      if { [dict exists $visited $key] } {
        set fault "flop $key is met twice"
        break
      }
      dict set visited $key 1
      incr length
      set inversion [expr { $inversion ^ 1 }]
      lappend clocks [clock_root [$object findITerm CLK]]
      set net [[$object findITerm QN] getNet]
      continue
    }

    # partition chain
    set inst [$object getInst]
    regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> block_index
    set key "[$inst getName]/$block_index"
    if { [dict exists $visited $key] || ![dict exists $block_chains $block_index] } {
      set fault "partition chain $key is met twice or is not in the table"
      break
    }
    dict set visited $key 1
    lassign [dict get $block_chains $block_index] block_clock block_length block_inversion
    if { $block_length < 0 } {
      set fault "partition chain $key is broken"
      break
    }
    incr length $block_length
    set inversion [expr { $inversion ^ $block_inversion }]
    lappend clocks [clock_root [$inst findITerm $block_clock]]
    set net [[$inst findITerm "scan_out\[$block_index\]"] getNet]
  }

  set clocks [lsort -unique $clocks]
  if { $fault == "" && [llength $clocks] != 1 } {
    set fault "clocks {$clocks}"
  }
  if { $fault != "" } {
    puts "MISS  chain scan_in\[$index\]: $fault"
    lappend rows [list $index none -1 0]
  } else {
    incr on_chain $length
    lappend rows [list $index [lindex $clocks 0] $length $inversion]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set stream [open $out_dir/chains.txt w]
puts $stream "# written by scripts/scan_sim_netlist.tcl from $::env(SCAN_SIM_DB)"
puts $stream "level  $level"
puts $stream "flops  $level_flops"
puts $stream "chains [llength $rows]"
puts $stream "#      index  clock     flops  inversion"
foreach row $rows {
  puts $stream [format "chain  %5d  %-8s  %5d  %d" {*}$row]
}
close $stream

puts [format "%s: %d chains, %d of %d flops traced in the database" \
  $level [llength $rows] $on_chain $level_flops]
