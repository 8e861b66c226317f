# ECO procedures

# Describe a net by its pins, with each cell's place and master
proc eco_net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

# Describe a net's routed wire by its length and shape count
proc eco_wire_size {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return "[$wire length]/[$wire count]"
}

# Legalize only the cells named in free
# Every other placed cell is locked, so its routed nets stay as they are. A
# fixed register that repair resized is freed for the legalization too, since
# a wider master can break its neighbours' padding, and is fixed again after.
proc eco_legalize {free} {
  set free_names {}
  foreach name $free { dict set free_names $name 1 }
  set locked {}
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $free_names [$inst getName]]} {
      if {$status in {FIXED FIRM}} {
        $inst setPlacementStatus PLACED
        lappend fixed $inst $status
      }
      continue
    }
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco_legalize: [expr {[llength $fixed] / 2}] fixed cells resized, free to move"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $fixed {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Drop the wires of every signal net whose shape differs from the one noted in
# shapes, new nets included, and return the nets' names
proc eco_drop_changed_wires {shapes} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq [eco_net_shape $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed $name
  }
  return $changed
}
