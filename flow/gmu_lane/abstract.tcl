# ============================================================================
# abstract.tcl : gmu_lane LEF and one Liberty corner for the top
# ============================================================================

# Only the named corner is loaded. With both loaded, the fast view gets the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
file mkdir $dir

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The SDC sets no driving cell while writing_views is set. A view of
# the placed partition has ideal clocks and placement parasitics, and
# serves the top's synthesis only.
set ::writing_views 1
if { $::env(VIEW_STAGE) == "place" } {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(VIEW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

# The SDC's 10 fF on each output stays out of the view. The timer keeps a
# port's load in the arrival that the model is built from, and the top adds
# its own load to it again in the arc's table.
set_load 0 [all_outputs]

set_clock_latency -source 0 [all_clocks]
set model $dir/gmu_lane_${corner}_model.lib
write_timing_model -library_name gmu_lane_$corner -cell_name gmu_lane $model

# Mean register arrival behind the clock pin, which the top's tree balances
set insertion_file [open $dir/gmu_lane_${corner}_insertion.txt w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/gmu_lane.lef
}

# ----------------------------------------------------------------------------
# Derated checks and early arcs
# ----------------------------------------------------------------------------

# write_timing_model times the partition without the SDC's derates, and
# writes one clock-to-output arc per output edge, from the late arrival.
# The top derates the arcs but not the checks. Each setup and hold check is
# therefore replaced by the derated one measured below. In the fast view,
# which the top's hold repair and sign-off read, the arcs are moved to the
# early arrival. The slow and typical views keep the late arcs for setup,
# so hold read from them is optimistic by the spread that the log gives.

# Copies the model to the view, replacing each check by its value in
# checks and moving each clock-to-output table by its offset in early.
# Both are keyed by pin and edge, checks by the timing type first. A check
# that would fall, or rise by limit or more, stops the script, as does any
# other check or arc type, since it would stand in the view uncorrected.
proc write_view { model view checks early limit } {
  set handle [open $model]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  set pin ""
  set type ""
  set edge ""
  set derated 0
  set raised 0.0
  set arcs 0
  set moved 0.0
  set written {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      set edge ""
      if { $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} } {
        error "$model: $pin has a $type arc, which this script does not correct"
      }
    } elseif { [regexp {^\s*(?:cell_(rise|fall)|(rise|fall)_constraint)\(} $line -> cell check] } {
      set edge "$cell$check"
    } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
      set edge ""
    } elseif { $edge != "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail] } {
      if { $type in {setup_rising hold_rising} } {
        if { ![dict exists $checks $type $pin $edge] } {
          error "$model: no derated $type check for $pin ($edge)"
        }
        set value [dict get $checks $type $pin $edge]
        if { $value < $values - 0.01 || $value >= $values + $limit } {
          error "$model: the derated $type check of $pin ($edge) is $value ps, against $values ps nominal"
        }
        set raised [expr { max($raised, $value - $values) }]
        set line "$head[format %.5f $value]$tail"
        incr derated
      } elseif { $type == "rising_edge" && [dict size $early] } {
        if { ![dict exists $early $pin $edge] } {
          error "$model: no early arrival for $pin ($edge)"
        }
        set offset [dict get $early $pin $edge]
        if { $offset > 0.01 } {
          error "$model: the early arrival of $pin ($edge) is $offset ps after the late one"
        }
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr { [string trim $value] + $offset }]]
        }
        set moved [expr { min($moved, $offset) }]
        set line "$head[join $shifted ,]$tail"
        incr arcs
      }
      set edge ""
    }
    lappend written $line
  }

  set handle [open $view w]
  puts $handle [join $written \n]
  close $handle
  return [list $derated $raised $arcs $moved]
}

# The top adds its own uncertainty, and its reconvergence credit covers
# only the tree outside the partition.
set_clock_uncertainty 0 [get_clocks clk]
set ::sta_crpr_enabled 0

# Derated checks, from each input's worst slack and its own arrival. Setup
# counts from the next clk edge, which holds while every check is on the
# rising edge and every path takes one cycle. A path that takes longer
# would raise its check by a period or more, so a raise of a quarter
# period stops the script.
set period [get_property [get_clocks clk] period]
set checks {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    if { $name != "clk" && [string is double -strict $slack] && abs($slack) < 1e6 } {
      dict set checks hold_rising $name $edge [expr { [get_property $pin arrival_min_$edge] - $slack }]
    }
    set slack [get_property $pin slack_max_$edge]
    if { $name != "clk" && [string is double -strict $slack] && abs($slack) < 1e6 } {
      set margin [expr { $period - $slack - [get_property $pin arrival_max_$edge] }]
      dict set checks setup_rising $name $edge $margin
    }
  }
}

# Early less late arrival of each output, without derates, as in the model
unset_timing_derate
set early {}
set spread 0.0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set early_arrival [get_property $pin arrival_min_$edge]
    set late_arrival [get_property $pin arrival_max_$edge]
    if { [string is double -strict $early_arrival] && [string is double -strict $late_arrival]
         && abs($early_arrival) < 1e6 && abs($late_arrival) < 1e6 } {
      dict set early $name $edge [expr { $early_arrival - $late_arrival }]
      set spread [expr { min($spread, $early_arrival - $late_arrival) }]
    }
  }
}

if { $corner != "fast" } {
  set early {}
}
lassign [write_view $model $dir/gmu_lane_$corner.lib $checks $early [expr { $period / 4 }]] \
  derated raised arcs moved
file delete $model
puts [format "abstract: %s view, %d checks derated, up to %.1f ps higher" $corner $derated $raised]
if { $corner == "fast" } {
  puts [format "abstract: %d clock-to-output tables moved to the early arrival, up to %.1f ps sooner" \
    $arcs [expr { -$moved }]]
} else {
  puts [format "abstract: clock-to-output tables kept late, up to %.1f ps after the early arrival" \
    [expr { -$spread }]]
}
