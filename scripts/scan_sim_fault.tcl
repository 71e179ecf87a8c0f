# ============================================================================
# scan_sim_fault.tcl : database copy with one scan flop bypassed
# ============================================================================

# openroad -exit scripts/scan_sim_fault.tcl with SCAN_SIM_DB,
# SCAN_SIM_FAULT_DB (the copy to write) and SCAN_SIM_FAULT_CHAIN in the
# environment. The flop in the middle of the chain takes its SI from the net
# ahead of the flop before it, so the chain loses one flop and its inversion
# changes.

read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_SIM_FAULT_CHAIN)

# SI pin reached from a net through buffers and inverters, or NULL
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match "SDF*" $master] && $pin == "SI" } {
      return $iterm
    }
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin == "A" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set found [next_scan_input [$output getNet]]
          if { $found != "NULL" } {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------

set term [$block findBTerm "scan_in\[$chain\]"]
if { $term == "NULL" } {
  puts "FAIL  no port scan_in\[$chain\]"
  exit 1
}
set scan_inputs {}
set net [$term getNet]
while { $net != "NULL" } {
  set si [next_scan_input $net]
  if { $si == "NULL" } {
    break
  }
  lappend scan_inputs $si
  set net [[[$si getInst] findITerm QN] getNet]
}
if { [llength $scan_inputs] < 3 } {
  puts "FAIL  scan_in\[$chain\] reaches [llength $scan_inputs] flops, too few to bypass one"
  exit 1
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

set middle [expr { [llength $scan_inputs] / 2 }]
set bypassed [lindex $scan_inputs [expr { $middle - 1 }]]
set target [lindex $scan_inputs $middle]
set source_net [$bypassed getNet]
$target disconnect
$target connect $source_net
puts [format "fault: scan_in\[%d\] flop %d of %d (%s) bypassed, %s SI now on %s" \
  $chain $middle [llength $scan_inputs] [[$bypassed getInst] getName] \
  [[$target getInst] getName] [$source_net getName]]

write_db $::env(SCAN_SIM_FAULT_DB)
