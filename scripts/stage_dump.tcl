# ============================================================================
# stage_dump.tcl : content of one saved stage database, as sorted text
# ============================================================================
#
# openroad -exit -no_splash scripts/stage_dump.tcl with DUMP_ODB (database)
# and DUMP_OUT (text file). Writes one line per instance (name, master,
# location, orientation, placement status) and one per net (name, type and
# its sorted pin list), each block sorted by name, so that two builds of
# one stage can be compared by content, independent of file dates and of
# the order in which a tool stored its objects.

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "inst %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
    $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
foreach line [lsort $lines] {
  puts $out $line
}

set lines {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  lappend lines "net [$net getName] [$net getSigType] [lsort $pins]"
}
foreach line [lsort $lines] {
  puts $out $line
}

set lines {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend lines "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach line [lsort $lines] {
  puts $out $line
}
close $out
utl::info FLW 990 "stage dump of $::env(DUMP_ODB) written to $::env(DUMP_OUT)"
