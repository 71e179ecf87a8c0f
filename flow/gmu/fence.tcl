# ============================================================================
# fence.tcl : gmu ingress placed again in the west strip
# ============================================================================

# The placer pulled the ingress's per-peer state and landing logic, 185
# registers with their cones, into the east region beside the configuration
# unit, 400 um from the flit register they decide for. The ingress's
# registers and every gate whose fan-out reaches only them are placed
# again in the strip after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] }]
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

set members [dict create]
set work {}
foreach inst [$block getInsts] {
  if { [string match {u_ingress.*} [$inst getName]] && [fence_sequential $inst] } {
    dict set members $inst 1
    lappend work $inst
  }
}
set registers [llength $work]

# A gate joins once all of its sinks are members and it drives no port
proc fence_fanin { members_name work } {
  upvar 1 $members_name members
  while { [llength $work] } {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set gate [$driver getInst]
      if { [dict exists $members $gate] || [fence_sequential $gate] } {
        continue
      }
      set owned 1
      foreach output [$gate getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
          continue
        }
        if { [llength [[$output getNet] getBTerms]] } {
          set owned 0
          break
        }
        foreach sink [[$output getNet] getITerms] {
          if { ![$sink isOutputSignal] && ![dict exists $members [$sink getInst]] } {
            set owned 0
            break
          }
        }
        if { !$owned } {
          break
        }
      }
      if { $owned } {
        dict set members $gate 1
        lappend work $gate
      }
    }
  }
}
fence_fanin members $work

# ----------------------------------------------------------------------------
# Registers of other units
# ----------------------------------------------------------------------------

# A register of another unit whose every load is a member joins too, with
# the gates that feed it alone, so that only its inputs cross the die. The
# configuration's offer register, left in the east region, read its own
# land input from the strip and sent the offer back to it, two crossings in
# two cycles, and decided the top's setup slack in run top-24 (-1.5 ps at
# SS).
proc fence_loads { inst } {
  set loads {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    if { [llength [[$output getNet] getBTerms]] } {
      return {}
    }
    foreach sink [[$output getNet] getITerms] {
      if { [$sink isOutputSignal] } {
        continue
      }
      if { [regexp {^(BUF|INV|HB)} [[[$sink getInst] getMaster] getName]] } {
        set more [fence_loads [$sink getInst]]
        if { ![llength $more] } {
          return {}
        }
        lappend loads {*}$more
      } else {
        lappend loads [$sink getInst]
      }
    }
  }
  return $loads
}

# Synchronizer stages and the ring's registers stay where their own
# clock and crossing constraints want them.
set joined {}
foreach inst [$block getInsts] {
  if { [dict exists $members $inst] || ![[$inst getMaster] isSequential] } {
    continue
  }
  if { [string match {u_ring.*} [$inst getName]] || [string match {*sync*} [$inst getName]] } {
    continue
  }
  set loads [fence_loads $inst]
  if { ![llength $loads] } {
    continue
  }
  set inside 1
  foreach load $loads {
    if { ![dict exists $members $load] } {
      set inside 0
      break
    }
  }
  if { $inside } {
    lappend joined $inst
  }
}
foreach inst $joined {
  dict set members $inst 1
}
fence_fanin members $joined
utl::info FLW 952 "ingress: [llength $joined] registers of other units joined: [lmap inst $joined { $inst getName }]"

# A gate that only members drive joins as well, even where it also feeds
# the east region. Synthesis shares such gates (an inverted apply chunk bit,
# say) between the ingress's own compares and the east region's, and left
# in the east it turns a register-to-register path of the strip into two
# crossings of the die.
set work [dict keys $members]
while { [llength $work] } {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set gate [$sink getInst]
      if { [$sink isOutputSignal] || [dict exists $members $gate] || [fence_sequential $gate] } {
        continue
      }
      set owned 1
      foreach input [$gate getITerms] {
        if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        if { $driver == "NULL" || ![dict exists $members [$driver getInst]] } {
          set owned 0
          break
        }
      }
      if { $owned } {
        dict set members $gate 1
        lappend work $gate
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Shared gates
# ----------------------------------------------------------------------------

# A gate that a member drives and whose output feeds both members and the
# east region is copied, and the copy takes the member sinks and joins them.
# Synthesis shares the reset gating of a begun bit between the ingress and
# the configuration unit. Left in the east, beside the configuration's
# register and the reset synchronizer, it made two crossings of the die out
# of a path inside the strip (run top-18, -24.2 ps at SS). The original
# keeps the east region's sinks, which have a whole cycle for the crossing.
set copies 0
set work [dict keys $members]
while { [llength $work] } {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set gate [$sink getInst]
      if { [$sink isOutputSignal] || [dict exists $members $gate] || [fence_sequential $gate] } {
        continue
      }
      set outputs {}
      foreach pin [$gate getITerms] {
        if { [$pin isOutputSignal] } {
          lappend outputs $pin
        }
      }
      if { [llength $outputs] != 1 || [[lindex $outputs 0] getNet] == "NULL" } {
        continue
      }
      set net [[lindex $outputs 0] getNet]
      if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] } {
        continue
      }
      set inside {}
      set outside 0
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        if { [dict exists $members [$load getInst]] } {
          lappend inside $load
        } else {
          incr outside
        }
      }
      if { ![llength $inside] || !$outside } {
        continue
      }

      set name [$gate getName]
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_ingress]
      set copy_net [odb::dbNet_create $block ${name}_ingress_net]
      foreach pin [$gate getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if { [$pin isOutputSignal] } {
          [$copy findITerm $pin_name] connect $copy_net
        } elseif { [$pin getNet] != "NULL" } {
          [$copy findITerm $pin_name] connect [$pin getNet]
        }
      }
      foreach load $inside {
        $load disconnect
        $load connect $copy_net
      }
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      dict set members $copy 1
      lappend work $copy
      incr copies
    }
  }
}
utl::info FLW 951 "ingress: $copies gates shared with the east region copied for the strip"

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

# Members east of the strip move into it, in their placed order from south
# to north, evenly over the 120 um round the strip's middle where the
# handshake pins stand, and across its width; detailed placement then
# legalizes them. Moved at their own heights they crowded the strip's north
# end beside lane 3's pins and overflowed global routing there (run
# top-12). A region fence for the global placer (GPL-0307), or a second
# global placement of the members alone against the rest held in place
# (GPL-0305), did not converge on a strip this narrow.
set core [$block getCoreArea]
set strip_east [expr { round($::env(LANE_COLUMN_X) * $dbu) }]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set span [expr { round(120.0 * $dbu) }]
set outside {}
set area 0.0
dict for {inst flag} $members {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  lassign [$inst getLocation] x y
  if { $x + [$master getWidth] > $strip_east } {
    lappend outside [list $y $inst]
  }
}
set outside [lsort -integer -index 0 $outside]
set count [llength $outside]
set columns 8
set pitch [expr { ($strip_east - [$core xMin] - round(2.0 * $dbu)) / $columns }]
set index 0
foreach entry $outside {
  set inst [lindex $entry 1]
  set y [expr { $middle - $span / 2 + $span * $index / max($count, 1) }]
  set x [expr { [$core xMin] + round(0.5 * $dbu) + ($index % $columns) * $pitch }]
  $inst setLocation $x $y
  incr index
}
utl::info FLW 950 "ingress: $registers registers and [expr { [dict size $members] - $registers }] gates, [format %.0f $area] um2, $count moved into the west strip"

# ----------------------------------------------------------------------------
# Core reset registers
# ----------------------------------------------------------------------------

source $::env(GMU_FLOW)/gmu/reset.tcl
