# ============================================================================
# handoff_views.tcl : gmu LEF, one Liberty corner and clock arrivals
# ============================================================================

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
file mkdir $dir

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, the partition's view of the same
# corner among it. With several corners loaded, write_timing_model takes
# the fast view's clock-to-output from the slow corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lane_view ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
  if { [file tail $lib] == "gmu_lane_$corner.lib" } {
    set lane_view $lib
  }
}
if { $lane_view == "" } {
  error "views: no gmu_lane_$corner.lib in the $corner list"
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model adds a driving cell's delay to every arc. The SDC must
# leave it out while writing_views is set, which shows as no slew at the
# clock ports.
foreach clock {clk ring_clk} {
  set slew [get_property [sta::get_port_pin [get_ports $clock]] slew_max]
  if { $slew > 0.01 } {
    error "views: $::env(VIEW_SDC) drives $clock through a cell ($slew ps slew) although writing_views is set"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SDC's output loads stay out of the view, as in the partition's views
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
set model $dir/gmu_${corner}_model.lib
write_timing_model -library_name gmu_$corner -cell_name gmu $model

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/gmu.lef
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge from each clock port, without a driving
# cell. A partition's flops add its own mean arrival behind its clock pin,
# which its view's session wrote beside the view.
proc late_arrivals { pins } {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      error "views: no clock arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return $values
}

proc row { stream clock sinks values { offset 0.0 } } {
  if { ![llength $values] } {
    error "views: no $sinks on $clock"
  }
  set values [lmap value $values { expr { $value + $offset } }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts $stream [format "%-9s %-22s %6d %8.1f %8.1f %8.1f" $clock $sinks [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set insertion_file [file join [file dirname $lane_view] gmu_lane_${corner}_insertion.txt]
set stream [open $insertion_file]
set lane_insertion [string trim [read $stream]]
close $stream
if { ![string is double -strict $lane_insertion] } {
  error "views: $insertion_file holds no arrival"
}

set flops {}
set banks {}
set lanes {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { $master == "gmu_lane" } {
    lappend lanes $pin
  } elseif { $master == "fakeram_256x128" } {
    lappend banks $pin
  } else {
    lappend flops $pin
  }
}

set stream [open $dir/gmu_${corner}_clocks.txt w]
puts $stream "gmu clock arrivals, $corner corner, ps from the clock port"
puts $stream ""
puts $stream [format "%-9s %-22s %6s %8s %8s %8s" clock sinks count min mean max]
row $stream clk "top flops" [late_arrivals $flops]
row $stream clk "result bank clock pins" [late_arrivals $banks]
row $stream clk "partition clock pins" [late_arrivals $lanes]
row $stream clk "partition flops, mean" [late_arrivals $lanes] $lane_insertion
row $stream ring_clk "flops" [late_arrivals [all_registers -clock ring_clk -clock_pins]]
puts $stream ""
puts $stream "Partition flops add [format %.1f $lane_insertion] ps, the partition's mean arrival behind its clock pin."
close $stream

# ----------------------------------------------------------------------------
# Derated checks and early arcs
# ----------------------------------------------------------------------------

# The checks are measured after the clock arrivals, since early_offsets
# removes the derates. Paths under set_max_delay (rst_n, ring_rst_n, and
# scan_en into the ring_clk flops) have checks that are not their ports'
# slack, so each check is measured on its own paths. A raise of a quarter
# of the shorter period stops the script, as in the partition's views.
source $::env(GMU_FLOW)/common/view.tcl
set checks [path_checks]
set early [early_offsets]
set spread 0.0
foreach edges [dict values $early] {
  set spread [tcl::mathfunc::min $spread {*}[dict values $edges]]
}

if { $corner != "fast" } {
  set early {}
}
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
lassign [write_view $model $dir/gmu_$corner.lib $checks $early [expr { $period / 4 }]] \
  derated raised arcs moved
file delete $model
puts [format "views: gmu %s view, %d checks derated, up to %.1f ps higher" $corner $derated $raised]
if { $corner == "fast" } {
  puts [format "views: %d clock-to-output tables moved to the early arrival, up to %.1f ps sooner" \
    $arcs [expr { -$moved }]]
} else {
  puts [format "views: clock-to-output tables kept late, up to %.1f ps after the early arrival" \
    [expr { -$spread }]]
}

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# write_timing_model picks the earliest and the latest sink by the whole
# latency, a partition's own clock tree path included behind its clock pin,
# but writes only the top's delay to that pin. The minimum can then stand
# above the maximum, so both are measured again here and replaced in the
# view. The derates are off by now, as in the rest of the view.
set lane_paths {}
set pin ""
set type ""
set edge ""
set stream [open $lane_view]
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set type ""
  } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
  } elseif { $pin == "clk" && $type in {min_clock_tree_path max_clock_tree_path}
             && [regexp {^\s*values\("([^"]*)"\);} $line -> value] } {
    dict set lane_paths $type $edge $value
  }
}
close $stream
foreach type {min_clock_tree_path max_clock_tree_path} {
  foreach edge {rise fall} {
    if { ![dict exists $lane_paths $type $edge]
         || ![string is double -strict [dict get $lane_paths $type $edge]] } {
      error "views: $lane_view has no scalar $type of clk ($edge)"
    }
  }
}

# Earliest and latest arrival at the clock's sinks, by edge at the port.
# The trees hold no inverters, so each edge reaches the sinks as the same
# transition. A sink reached outside the period after its edge stops the
# script, since its arrival would belong to another edge.
proc tree_paths { clock lane_paths } {
  set clock_object [get_clocks $clock]
  set period [get_property $clock_object period]
  set paths {}
  foreach edge {rise fall} index {0 1} {
    set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] $index]]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set early_arrival [get_property $pin arrival_min_$edge]
      set late_arrival [get_property $pin arrival_max_$edge]
      if { ![string is double -strict $early_arrival] || ![string is double -strict $late_arrival] } {
        error "views: no $edge clock arrival at $name"
      }
      set early_arrival [expr { $early_arrival - $edge_time }]
      set late_arrival [expr { $late_arrival - $edge_time }]
      if { $early_arrival < 0 || $late_arrival >= $period } {
        error "views: $name is reached at $early_arrival to $late_arrival ps after the $edge edge of $clock"
      }
      if { [get_property [get_cells -of_objects $pin] ref_name] == "gmu_lane" } {
        set early_arrival [expr { $early_arrival + [dict get $lane_paths min_clock_tree_path $edge] }]
        set late_arrival [expr { $late_arrival + [dict get $lane_paths max_clock_tree_path $edge] }]
      }
      lappend early $early_arrival
      lappend late $late_arrival
    }
    if { ![llength $early] } {
      error "views: no sinks on $clock"
    }
    dict set paths min_clock_tree_path $edge [tcl::mathfunc::min {*}$early]
    dict set paths max_clock_tree_path $edge [tcl::mathfunc::max {*}$late]
  }
  return $paths
}

set measured {}
foreach clock {clk ring_clk} {
  dict set measured $clock [tree_paths $clock $lane_paths]
}

# Replace each scalar in the view, and list the changes in its header
set view $dir/gmu_$corner.lib
set stream [open $view]
set lines [split [read -nonewline $stream] \n]
close $stream

set pin ""
set type ""
set edge ""
set changes {}
set written {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set type ""
  } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
  } elseif { $type in {min_clock_tree_path max_clock_tree_path}
             && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head old tail] } {
    if { ![dict exists $measured $pin $type $edge] || ![string is double -strict $old] } {
      error "views: $view has a $type of $pin ($edge) that is not a scalar of a measured clock"
    }
    set new [format %.5f [dict get $measured $pin $type $edge]]
    lappend changes [format "   %-9s %-20s %-5s %11s %11s" $pin $type $edge $old $new]
    set line "$head$new$tail"
  }
  lappend written $line
}
if { [llength $changes] != 8 } {
  error "views: $view holds [llength $changes] clock tree path values of clk and ring_clk, not 8"
}

set header [list \
  "/* The clock tree paths of clk and ring_clk below were replaced after" \
  "   write_timing_model by handoff_views.tcl, with the earliest and the" \
  "   latest arrival at the register and macro clock pins of the routed" \
  "   top. A partition's clock pin adds the partition's own clock tree path" \
  "   from gmu_lane_$corner.lib. Values in ps, without derates." \
  "" \
  [format "   %-9s %-20s %-5s %11s %11s" clock type edge model measured] \
  {*}$changes \
  "*/"]
set stream [open $view w]
puts $stream [join [concat $header $written] \n]
close $stream
foreach clock {clk ring_clk} {
  puts [format "views: %s clock tree paths %.1f to %.1f ps (rise), replaced in gmu_%s.lib" $clock \
    [dict get $measured $clock min_clock_tree_path rise] [dict get $measured $clock max_clock_tree_path rise] $corner]
}
