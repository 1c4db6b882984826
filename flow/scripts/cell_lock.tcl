# Cell locks around a repair

# note a cell's master and place
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}

# note every cell before a repair
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# compare a cell with its note
proc unchanged {states inst} {
  set name [$inst getName]
  return [expr {[dict exists $states $name] && [dict get $states $name] eq [cell_state $inst]}]
}

# Lock every placed cell that the repair left as noted, so that
# detailed_placement legalizes only the new, resized and moved cells.
proc lock_unchanged {block states} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $states $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# free the locked cells again
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
