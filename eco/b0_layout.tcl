# B0 layout ECO on the A0 routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow eco_common.tcl]
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  global started
  return "[expr {([clock seconds] - $started) / 60}] min"
}

# Find cells and nets by their netlist names
# The database escapes the brackets of internal names, while port nets keep
# them plain, so both spellings are tried.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "b0_layout: no [string tolower $kind] $name in the database"
}

# Map each pin of the named cells to its net
proc pin_nets {cells} {
  set block [ord::get_db_block]
  set pins {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set pins "$name/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  return $pins
}

# List the start nets on the pins of each named cell
proc start_nets {cells shapes} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $shapes [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
    dict set nets $name [lsort $names]
  }
  return $nets
}

# Report setup at the slow corner and hold at the fast corner, through the
# given nets and overall, with the overall worst endpoints named
proc report_b0_timing {stage nets} {
  set scopes {{}}
  if {[llength $nets]} {
    set through [get_nets $nets]
    report_checks -scenes slow -path_delay max -through $through -format end -group_path_count 10
    report_checks -scenes fast -path_delay min -through $through -format end -group_path_count 10
    report_checks -scenes slow -path_delay max -through $through -fields {slew capacitance fanout input_pin} -digits 1
    set scopes [list [list -through $through] {}]
  }
  set figures {}
  foreach {corner delay} {slow max fast min} {
    # Each search frees the paths of the one before, so the slack is read at once.
    set slacks {}
    foreach scope $scopes {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 3 {*}$scope]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    foreach path $paths {
      puts "b0_layout: $stage: $corner $delay [format %.1f [get_property $path slack]] ps\
        [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    set label "[dict get {max setup min hold} $delay] at $corner"
    if {[llength $slacks] == 2} {
      lappend figures "$label [lindex $slacks 0] ps new, [lindex $slacks 1] ps overall"
    } else {
      lappend figures "$label [lindex $slacks 0] ps"
    }
  }
  puts "b0_layout: $stage: [join $figures {; }]"
}

# Note each cell's master and place, and each net's pins and wire
set start_places {}
set start_masters {}
set out [open $::env(RESULTS_DIR)/6_0_start.dump w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  puts $out "cell [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] { }]"
}
set start_pins [pin_nets $start_places]
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set shapes [$net getName] [eco_net_shape $net]
  puts $out "net [$net getName] [eco_wire_size $net]"
}
close $out

# Time A0 as loaded
# Global-route parasitics are read here, ahead of the incremental routing, since
# only then do they cover the nets that the ECO does not route again. Read only
# after it, the start nets carry pin loads alone and time far too fast.
estimate_parasitics -global_routing
report_b0_timing "start" {}
remove_fillers
global_route -start_incremental

# Apply the patch
set patch $::env(B0_PATCH)
puts "b0_layout: patch from $patch"
set new_cells {}
set new_nets {}
set moved_pins 0
set removed {}
set handle [open $patch]
foreach line [split [read $handle] "\n"] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "b0_layout: net [lindex $fields 1] exists already"
      }
      lappend new_nets [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "b0_layout: no master $master_name" }
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master_name]} {
        error "b0_layout: $name is a $master_name, but the clock tree must stay as it is"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { error "b0_layout: cell $name exists already" }
      foreach {pin net_name} [lrange $fields 3 end] {
        [$inst findITerm $pin] connect [find_object Net $net_name]
      }
      lappend new_cells $inst
    }
    connect {
      lassign $fields kind inst_name pin net_name
      set iterm [[find_object Inst $inst_name] findITerm $pin]
      if {$iterm eq "NULL"} { error "b0_layout: $inst_name has no pin $pin" }
      $iterm disconnect
      $iterm connect [find_object Net $net_name]
      incr moved_pins
    }
    remove {
      set inst [find_object Inst [lindex $fields 1]]
      lappend removed [$inst getName]
      set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
      odb::dbInst_destroy $inst
    }
  }
}
close $handle
global_connect
puts "b0_layout: [llength $new_cells] cells added, $moved_pins pins moved, [llength $removed] cells removed"

# Find the room of the replay control from its own cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match "u_ctrl.*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} { error "b0_layout: no cell of u_ctrl found" }
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set low [expr {$count / 20}]
set high [expr {$count - 1 - $count / 20}]
lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] room_x0 room_y0 room_x1 room_y1
puts "b0_layout: replay control room [lmap value [list $room_x0 $room_y0 $room_x1 $room_y1] {expr {$value / 1000.0}}] um"

# Place each new cell at the mean of its drivers and loads, inside that room
proc neighbour_places {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
      set name [$peer getName]
      if {[dict exists $places $name]} {
        lappend points [dict get $places $name]
      } elseif {[$peer getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}
set places {}
foreach inst $new_cells {
  dict set places [$inst getName] [list [expr {($room_x0 + $room_x1) / 2}] [expr {($room_y0 + $room_y1) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set points [neighbour_places $inst $places]
    if {![llength $points]} continue
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set places [$inst getName] [list [expr {min(max($x, $room_x0), $room_x1)}] [expr {min(max($y, $room_y0), $room_y1)}]]
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
eco_legalize [dict keys $places]
set distance 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [expr {max($distance, abs($legal_x - $x) + abs($legal_y - $y))}]
}
puts "b0_layout: new cells legalized, at most [expr {$distance / 1000.0}] um from their targets ([elapsed])"

# Drop the wires of every net whose pins changed or moved
eco_drop_changed_wires $shapes

# Route the changed nets globally and time the new ones
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0.rpt
estimate_parasitics -global_routing
puts "b0_layout: global routing done ([elapsed])"
report_b0_timing "before repair" $new_nets

# Mark every start net and every start cell off the new nets dont_touch, so
# that repair buffers and sizes the new logic alone
# A buffer can't take over a pin of a dont_touch cell, so the start cells on
# new nets stay unmarked, and the check below catches any change to them.
set patch_pins [pin_nets $start_places]
set patch_inputs [start_nets $places $shapes]
set marked {}
set new_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set new_loads [[$iterm getInst] getName] 1
    }
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend marked $net
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [$inst isDoNotTouch]} continue
  if {[dict exists $new_loads $name]} {
    lappend held $inst
  } else {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
puts "b0_layout: [llength $marked] start cells and nets marked dont_touch, [llength $held] cells on new nets held back"

# Buffer and size the new logic on placement parasitics
# Rebuffering builds its trees from global routes where they are the source,
# and the routes of start nets read back from the database can lack pins
# (RSZ-0074), so this pass works on Steiner estimates. Pin swaps and clones
# would reconnect pins of new cells on start nets, which the marks forbid, and
# buffer removal could take a start buffer on a new net. The iterations are
# bounded because the pass stalls well short of zero once the new logic is
# sized, while hundreds of endpoints still fail.
set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
estimate_parasitics -placement
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -repair_tns 100 -max_iterations 300 {*}$skips -verbose
puts "b0_layout: buffering done ([elapsed])"

# Put back the master of any start cell on a new net that repair resized
proc restore_held {held start_masters} {
  set restored 0
  foreach inst $held {
    set master [dict get $start_masters [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
      puts "b0_layout: [$inst getName] resized to [[$inst getMaster] getName], put back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "b0_layout: $restored start cells put back to their masters"
}
restore_held $held $start_masters

# Legalize the new cells and the repair's buffers, and route them
proc legalize_added {start_places} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend added [$inst getName]
    }
  }
  eco_legalize $added
  return $added
}
legalize_added $start_places
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_buffers.rpt
estimate_parasitics -global_routing
report_b0_timing "after buffering" $new_nets

# Size again on global-route parasitics, then repair hold
# Placement estimates time the clock tree slower than its routes do, so the
# sizes are settled here. Sizing inserts no buffer, so the start cells on new
# nets can be marked for it.
foreach inst $held {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -repair_tns 100 {*}$skips -skip_buffering -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$skips -verbose
puts "b0_layout: sizing done ([elapsed])"
restore_held $held $start_masters
set added [legalize_added $start_places]

# Clear the marks
foreach object $marked {
  $object setDoNotTouch 0
}
global_connect

# Check that repair left every start cell as the patch left it
# A pin may change nets only where the patch put it on a new net, and then only
# onto another new net. A new cell keeps its start nets, though repair may swap
# the pins that read them.
set faults {}
set moved {}
set reconnected {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed} { lappend faults "$name was removed in repair" }
    continue
  }
  if {[$inst getLocation] ne $place} { lappend moved $name }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    lappend faults "$name is a [[$inst getMaster] getName], was a [dict get $start_masters $name]"
  }
}
set final_pins [pin_nets $start_places]
dict for {pin net} $final_pins {
  set cell [file dirname $pin]
  if {![dict exists $patch_pins $pin] || [dict get $patch_pins $pin] ne $net} {
    set patch_net [expr {[dict exists $patch_pins $pin] ? [dict get $patch_pins $pin] : ""}]
    if {[dict exists $shapes $patch_net] || [dict exists $shapes $net]} {
      lappend faults "$pin moved from $patch_net to $net in repair"
    }
  }
  if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} {
    dict set reconnected $cell 1
  }
}
dict for {name nets} [start_nets $places $shapes] {
  if {$nets ne [dict get $patch_inputs $name]} {
    lappend faults "$name reads [join $nets {, }], was [join [dict get $patch_inputs $name] {, }]"
  }
}
foreach fault [lrange $faults 0 19] {
  puts "b0_layout: $fault"
}
if {[llength $faults]} {
  error "b0_layout: repair changed [llength $faults] start cells or pins"
}
puts "b0_layout: [llength $added] cells added, [dict size $reconnected] start cells with moved pins, [llength $moved] moved, [llength $removed] removed; repair changed no start cell"

# List the start cells that the ECO removed or moved, for the except of [frozen]
set out [open $::env(RESULTS_DIR)/6_0_except.txt w]
foreach name [lsort [concat $removed $moved]] {
  puts $out $name
}
close $out

# Route the repaired nets
set touched [eco_drop_changed_wires $shapes]
set out [open $::env(RESULTS_DIR)/6_0_touched.txt w]
puts $out [join [lsort $touched] "\n"]
close $out
puts "b0_layout: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_repair.rpt
estimate_parasitics -global_routing
report_b0_timing "after repair" $new_nets
puts "b0_layout: global routing done ([elapsed])"

write_db $::env(RESULTS_DIR)/6_0_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_grt.sdc
write_verilog $::env(RESULTS_DIR)/6_0_grt.v
puts "b0_layout: done ([elapsed])"
