# ============================================================================
# handoff_check.tcl : read the LEF and Liberty views back
# ============================================================================

set dir $::env(CHECK_DIR)
set report_file $::env(CHECK_REPORT)
set corners {slow typical fast}

set lines {}
set failures 0

proc note { text } {
  global lines
  lappend lines $text
  puts $text
}

proc verdict { ok text } {
  global failures
  if { $ok } {
    note "ok    $text"
  } else {
    note "FAIL  $text"
    incr failures
  }
}

# A view that does not read stops nothing here: it is counted and the
# session exits non-zero once every view has been tried
proc try_read { command file } {
  if { ![file exists $file] } {
    verdict 0 "$file not found"
    return 0
  }
  if { [catch { $command $file } message] } {
    verdict 0 "$command $file: $message"
    return 0
  }
  return 1
}

# Pin names of a Liberty cell, one per bus bit, supplies included
proc liberty_pins { cell } {
  set names {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend names [get_name [$members next]]
      }
    } else {
      lappend names [get_name $port]
    }
  }
  return [lsort $names]
}

# Clock tree paths of a top view, min not above max for each clock and
# edge. The file is read as text, so that a view that does not load still
# has its values checked, and a values line that is not one number fails.
proc check_clock_tree_paths { lib name } {
  if { ![file exists $lib] } {
    verdict 0 "$name: clock tree paths not checked, file not found"
    return
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream

  set paths {}
  set unparsed {}
  set pin ""
  set type ""
  set edge ""
  foreach line [split $text \n] {
    if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing\s*\(\s*\)} $line] } {
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type] } {
      set edge ""
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> group] } {
      set edge [expr { $group in {cell_rise cell_fall} ? [string range $group 5 end] : "" }]
    } elseif { [string match *_clock_tree_path $type] && [regexp {^\s*values\s*\((.*)\)\s*;\s*$} $line -> values] } {
      set value [string trim $values " \""]
      if { $edge ni {rise fall} || ![string is double -strict $value] } {
        lappend unparsed "$pin $type: [string trim $line]"
      } else {
        dict set paths $pin $type $edge $value
      }
    }
  }
  foreach line $unparsed {
    verdict 0 "$name: clock tree path not read ($line)"
  }

  foreach clock [lsort -unique [concat {clk ring_clk} [dict keys $paths]]] {
    set missing {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      foreach edge {rise fall} {
        if { ![dict exists $paths $clock $type $edge] } {
          lappend missing "$type $edge"
        }
      }
    }
    if { [llength $missing] } {
      verdict 0 "$name: $clock has no [join $missing {, }]"
      continue
    }
    set above {}
    set ranges {}
    foreach edge {rise fall} {
      set min [dict get $paths $clock min_clock_tree_path $edge]
      set max [dict get $paths $clock max_clock_tree_path $edge]
      if { $min > $max } {
        lappend above [format "%s %.1f ps above %.1f ps" $edge $min $max]
      }
      lappend ranges [format "%.1f to %.1f ps (%s)" $min $max $edge]
    }
    if { [llength $above] } {
      verdict 0 "$name: $clock min_clock_tree_path above max_clock_tree_path, [join $above {, }]"
    } else {
      verdict 1 "$name: $clock clock tree paths [join $ranges {, }]"
    }
  }
}

read_lef $::env(TECH_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

foreach level {gmu_lane gmu} {
  note ""
  note "$level"

  # --------------------------------------------------------------------------
  # LEF
  # --------------------------------------------------------------------------

  set lef $dir/$level/$level.lef
  set lef_pins {}
  set master "NULL"
  if { [try_read read_lef $lef] } {
    set master [$db findMaster $level]
    verdict [expr { $master != "NULL" }] "$level.lef defines the macro $level"
  }
  if { $master != "NULL" } {
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    verdict [expr { [$master getType] == "BLOCK" }] [format "%s is a %s of %.2f x %.2f um" \
      $level [$master getType] $width $height]

    # Pins by edge and layer, from each pin's first shape
    set edges {}
    set supplies {}
    foreach term [$master getMTerms] {
      lappend lef_pins [$term getName]
      if { [$term getSigType] in {POWER GROUND} } {
        lappend supplies [$term getName]
        continue
      }
      set shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
      set x [expr { ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu }]
      set y [expr { ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu }]
      set side [lindex [lsort -real -index 1 [list [list west $x] [list east [expr { $width - $x }]] \
                  [list south $y] [list north [expr { $height - $y }]]]] 0 0]
      dict lappend edges $side [[$shape getTechLayer] getName]
    }
    set lef_pins [lsort $lef_pins]
    verdict [expr { [llength $supplies] >= 2 }] "$level.lef has supply pins [lsort $supplies]"
    foreach side {west east north south} {
      if { [dict exists $edges $side] } {
        set layers [dict get $edges $side]
        set counts {}
        foreach layer [lsort -unique $layers] {
          lappend counts "[llength [lsearch -all $layers $layer]] on $layer"
        }
        note [format "      %-5s %4d pins, %s" $side [llength $layers] [join $counts {, }]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Liberty
  # --------------------------------------------------------------------------

  foreach corner $corners {
    set lib $dir/$level/${level}_$corner.lib
    if { $level == "gmu" } {
      check_clock_tree_paths $lib ${level}_$corner.lib
    }
    if { ![try_read read_liberty $lib] } {
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if { $cell == "" } {
      verdict 0 "${level}_$corner.lib has no cell $level"
      continue
    }
    set pins [liberty_pins $cell]
    set arcs [llength [$cell timing_arc_sets]]
    set clock [get_lib_pins -quiet ${level}_$corner/$level/clk]
    verdict [expr { $clock != "" && [get_property $clock is_clock] && $arcs > 0 }] \
      "${level}_$corner.lib: cell $level, [llength $pins] pins, $arcs timing arc sets, clk is a clock"
    if { [llength $lef_pins] } {
      set only_lib [lmap name $pins { if { $name in $lef_pins } continue; set name }]
      set only_lef [lmap name $lef_pins { if { $name in $pins } continue; set name }]
      verdict [expr { ![llength $only_lib] && ![llength $only_lef] }] \
        "${level}_$corner.lib and $level.lef name the same pins ([llength $only_lib] only in the Liberty, [llength $only_lef] only in the LEF: [lrange [concat $only_lib $only_lef] 0 3])"
    }
  }
}

note ""
note [expr { $failures ? "status FAIL, $failures checks failed" : "status PASS" }]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
exit [expr { $failures ? 1 : 0 }]
