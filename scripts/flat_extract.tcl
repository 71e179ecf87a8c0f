# ============================================================================
# flat_extract.tcl
# Netlist and parasitics of one level for flat timing
# ============================================================================

set level      $::env(FLAT_LEVEL)
set odb        $::env(FLAT_ODB)
set parasitics $::env(FLAT_PARASITICS)
set netlist    $::env(FLAT_NETLIST)
set spef       $::env(FLAT_SPEF)
set libs       $::env(FLAT_LIBS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [list $odb {*}$libs] {
  if { ![file readable $file] } {
    puts "FLAT ERROR: $level: missing input $file"
    exit 1
  }
}
if { $parasitics ni {rcx placement} } {
  puts "FLAT ERROR: $level: FLAT_PARASITICS is $parasitics, not rcx or placement"
  exit 1
}

foreach lib $libs {
  read_liberty $lib
}
read_db $odb

set block [ord::get_db_block]
if { [$block getName] ne $level } {
  puts "FLAT ERROR: $odb holds [$block getName], not $level"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have supply pins only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
puts "flat_extract: $level has $signal_nets signal nets, $routed of them routed"

if { $parasitics eq "rcx" } {
  # The kit has one rules set, so one extraction serves both corners.
  if { $routed == 0 } {
    puts "FLAT ERROR: $odb is not routed, so RCX has nothing to extract"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $spef
} else {
  # Placement estimate from the level's own wire settings. The clocks come
  # from its SDC and are propagated, because the estimate leaves out ideal
  # clock nets and they take the clock wire values.
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(FLAT_LAYER_RC)
  read_sdc $::env(FLAT_LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $spef
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set handle [open $spef]
set annotated 0
while { [gets $handle line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    incr annotated
  }
}
close $handle
puts "flat_extract: $level $parasitics parasitics for $annotated nets in $spef"
if { $annotated < $signal_nets / 2 } {
  puts "FLAT ERROR: $spef holds $annotated nets of $signal_nets"
  exit 1
}
exit 0
