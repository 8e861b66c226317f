# Replace AO221 and AO32 cells by two simpler cells each
# Stands in for barring the cells in synthesis. SPLIT names the masters, with
# colons between them (AO221x1:AO32x1 by default).

set db [ord::get_db]
set block [ord::get_db_block]
set ao21 [$db findMaster AO21x1_ASAP7_75t_L]
set and3 [$db findMaster AND3x1_ASAP7_75t_L]
set kinds [split [expr {[info exists ::env(SPLIT)] ? $::env(SPLIT) : "AO221x1:AO32x1"}] :]

proc add_cell {block master name location orient pins} {
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL" && $net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# rebuild each cell as a first stage and an AO21x1
# AO221 is (A1 A2) | (B1 B2) | C, and AO32 is (A1 A2 A3) | (B1 B2).
set count 0
foreach inst [$block getInsts] {
  set kind [lindex [split [[$inst getMaster] getName] _] 0]
  if {[lsearch -exact $kinds $kind] < 0} { continue }
  set net {}
  foreach iterm [$inst getITerms] {
    dict set net [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set right [list [expr {[lindex $location 0] + 324}] [lindex $location 1]]
  set middle [odb::dbNet_create $block ${name}_split]
  odb::dbInst_destroy $inst
  if {[string match AO221* $kind]} {
    add_cell $block $ao21 ${name}_a $location $orient \
      [list A1 [dict get $net B1] A2 [dict get $net B2] B [dict get $net C] Y $middle]
  } else {
    add_cell $block $and3 ${name}_a $location $orient \
      [list A [dict get $net A1] B [dict get $net A2] C [dict get $net A3] Y $middle]
    dict set net A1 [dict get $net B1]
    dict set net A2 [dict get $net B2]
  }
  add_cell $block $ao21 ${name}_b $right $orient \
    [list A1 [dict get $net A1] A2 [dict get $net A2] B $middle Y [dict get $net Y]]
  incr count
}
puts "split_cells: $count cells split"
if {$count == 0} { error "split_cells: no cell of $kinds in the window" }

# legalize with the flow's padding
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
