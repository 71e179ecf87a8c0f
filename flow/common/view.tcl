# ============================================================================
# view.tcl : derated checks and early arcs in a timing model
# ============================================================================

# write_timing_model times the block without the SDC's derates, and
# writes one clock-to-output arc per output edge, from the late arrival.
# The level above derates the arcs but not the checks. Each setup and hold
# check is therefore replaced by the derated one measured here. In the fast
# view, which hold repair and sign-off above read, the arcs are moved to
# the early arrival. The slow and typical views keep the late arcs for
# setup, so hold read from them is optimistic by the spread in the log.

# ----------------------------------------------------------------------------
# Derated checks
# ----------------------------------------------------------------------------

# Checks are keyed by timing type, input, related clock and input edge.

# Derated checks of one clock, from each input's worst slack and its own
# arrival. Setup counts from the next edge of the clock, which holds while
# every check is on the rising edge and every path takes one cycle. The
# level above adds its own uncertainty, and its reconvergence credit covers
# only the tree outside the block.
proc slack_checks { clock } {
  set_clock_uncertainty 0 [get_clocks $clock]
  set ::sta_crpr_enabled 0

  set period [get_property [get_clocks $clock] period]
  set checks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_min_$edge]
      if { $name != $clock && [string is double -strict $slack] && abs($slack) < 1e6 } {
        dict set checks hold_rising $name $clock $edge [expr { [get_property $pin arrival_min_$edge] - $slack }]
      }
      set slack [get_property $pin slack_max_$edge]
      if { $name != $clock && [string is double -strict $slack] && abs($slack) < 1e6 } {
        set margin [expr { $period - $slack - [get_property $pin arrival_max_$edge] }]
        dict set checks setup_rising $name $clock $edge $margin
      }
    }
  }
  return $checks
}

# Derated checks of every clock, from every path end of each input edge.
# Each is write_timing_model's own sum, taken with the derates: data delay
# from the input, less the capture clock's latency, plus the end's setup
# or hold margin (for hold, latency less delay plus margin). The worst end
# of each clock is kept. This also covers paths under set_max_delay, where
# the model's check is not the port's slack. An input edge that reaches
# path_limit ends or more stops the script, since some went unread.
proc path_checks { { path_limit 100000 } } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Every search repeats STA-1010 for clocks without a common period,
  # which the timing update has already reported
  suppress_message STA 1010
  set checks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                  -group_path_count $path_limit -endpoint_path_count 1]
      if { [llength $ends] >= $path_limit } {
        error "$name ($edge) reaches $path_limit path ends or more, which were not all read"
      }
      foreach end $ends {
        set clock [$end target_clk]
        if { $clock == "NULL" || $clock == "" } {
          continue
        }
        set related [get_name $clock]
        set start [[$end path] start_path]
        set delay [sta::time_sta_ui [expr { [$end data_arrival_time] - [$start arrival] }]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if { [$end min_max] == "max" } {
          set type setup_rising
          set value [expr { $delay - $latency + $margin }]
        } else {
          set type hold_rising
          set value [expr { $latency - $delay + $margin }]
        }
        if { ![dict exists $checks $type $name $related $edge]
             || $value > [dict get $checks $type $name $related $edge] } {
          dict set checks $type $name $related $edge $value
        }
      }
    }
  }
  unsuppress_message STA 1010
  return $checks
}

# ----------------------------------------------------------------------------
# Early arrivals
# ----------------------------------------------------------------------------

# Early less late arrival of each output, without derates, as in the model.
# The derates are removed for good, so the checks must be measured first.
proc early_offsets {} {
  unset_timing_derate
  set early {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set early_arrival [get_property $pin arrival_min_$edge]
      set late_arrival [get_property $pin arrival_max_$edge]
      if { [string is double -strict $early_arrival] && [string is double -strict $late_arrival]
           && abs($early_arrival) < 1e6 && abs($late_arrival) < 1e6 } {
        dict set early $name $edge [expr { $early_arrival - $late_arrival }]
      }
    }
  }
  return $early
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Copies the model to the view, replacing each check by its value in
# checks and moving each clock-to-output table by its offset in early,
# which is keyed by output and edge. A check that would fall, or rise by
# limit or more, stops the script, as does any other check or arc type,
# since it would stand in the view uncorrected. So does an output with
# arcs from two clocks in the fast view, whose offset holds for one only.
proc write_view { model view checks early limit } {
  set handle [open $model]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  set pin ""
  set related ""
  set type ""
  set edge ""
  set clocks {}
  set derated 0
  set raised 0.0
  set arcs 0
  set moved 0.0
  set written {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
    } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> related] } {
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      set edge ""
      if { $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} } {
        error "$model: $pin has a $type arc, which this script does not correct"
      }
      if { $type == "rising_edge" && [dict size $early] } {
        if { [dict exists $clocks $pin] && [dict get $clocks $pin] != $related } {
          error "$model: $pin has clock-to-output arcs from [dict get $clocks $pin] and $related"
        }
        dict set clocks $pin $related
      }
    } elseif { [regexp {^\s*(?:cell_(rise|fall)|(rise|fall)_constraint)\(} $line -> cell check] } {
      set edge "$cell$check"
    } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
      set edge ""
    } elseif { $edge != "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail] } {
      if { $type in {setup_rising hold_rising} } {
        if { ![dict exists $checks $type $pin $related $edge] } {
          error "$model: no derated $type check for $pin on $related ($edge)"
        }
        set value [dict get $checks $type $pin $related $edge]
        if { $value < $values - 0.01 || $value >= $values + $limit } {
          error "$model: the derated $type check of $pin on $related ($edge) is $value ps, against $values ps nominal"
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
