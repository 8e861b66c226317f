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

# Nets with a pin that an earlier session of the same stage found without
# access (DRT-1231), as listed in RESULTS_DIR/restart_NAME.txt
proc eco_restart_names {name} {
  set file $::env(RESULTS_DIR)/restart_$name.txt
  if {![file exists $file]} { return {} }
  set handle [open $file]
  set names [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  return $names
}

# Destroy the wires of the nets listed for restart and return their names
proc eco_restart_nets {name} {
  set file $::env(RESULTS_DIR)/restart_$name.txt
  set names [eco_restart_names $name]
  if {![llength $names]} { return {} }
  set block [ord::get_db_block]
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco_restart_nets: no net $net_name, listed in $file" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco_restart_nets: wires of [llength $names] nets listed in $file destroyed: $names"
  return $names
}

# Guides for the nets without wires on a routed database, with the flow's
# layers and settings, reporting congestion to REPORTS_DIR/congestion_NAME.rpt
# The wires already routed block their tracks in this route, so the flow's
# capacity reductions for pin access would count them twice: in run 24's
# first trial they took the global router's M2 resource from 526,847 in the
# layout's own route to 213,578, and it sent a 41 um net 45 um north and back.
proc eco_global_route {name} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(ECO_SLEW_LAYER_ADJUSTMENT)
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
}

# Detailed routing of the nets without wires on a routed database, with the
# flow's router settings, reporting markers to REPORTS_DIR/5_route_drc_NAME.rpt
# Stops unless ECO_ROUTE_MIN_GB of memory is available, since the router needs
# about 30 GB on this block whatever the size of the change. An ECO's detailed
# routing can stop with DRT-1231 (a pin without access point) on nets that
# weren't touched, one pin at a time. Those pins' nets are then added to
# RESULTS_DIR/restart_NAME.txt and the session stops: the stage runs again in
# a new session (scripts/eco_retry.sh), which destroys their wires before it
# routes (eco_restart_nets). A second detailed_route in the same session keeps
# the router's state from the first: in run 27 it started from the stopped
# route's 611 markers and ended its 64 passes on the same 611. Fails when
# markers are left, unless DETAILED_ROUTE_END_ITERATION cut the route short.
# Returns touched with the restart nets added.
proc eco_detailed_route {touched name} {
  set block [ord::get_db_block]
  set available 0
  set meminfo [open /proc/meminfo]
  foreach line [split [read $meminfo] "\n"] {
    if {[regexp {^MemAvailable:\s+(\d+)} $line -> kilobytes]} { set available [expr {$kilobytes / 1048576}] }
  }
  close $meminfo
  set needed [expr {[info exists ::env(ECO_ROUTE_MIN_GB)] ? $::env(ECO_ROUTE_MIN_GB) : 30}]
  if {$available < $needed} {
    error "eco_detailed_route: $available GB available, $needed GB needed: detailed routing not started"
  }
  set touched [concat $touched [eco_restart_nets $name]]
  puts "eco_detailed_route: $available GB available, starting detailed routing"

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$name.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$name.log -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # The log of each session's route is numbered one above the count of nets
  # listed for restart
  set restart_file $::env(RESULTS_DIR)/restart_$name.txt
  set attempt [expr {[llength [eco_restart_names $name]] + 1}]
  set route_log $::env(REPORTS_DIR)/${name}_route_$attempt.log
  if {[catch {tee -file $route_log "detailed_route $route_args"} message]} {
    set handle [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error "eco_detailed_route: detailed routing stopped with $message"
    }
    set handle [open $restart_file a]
    foreach {match pin} $pins {
      set split [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]]
      puts $handle [[$iterm getNet] getName]
      puts "eco_detailed_route: DRT-1231 on $pin, net [[$iterm getNet] getName] added to $restart_file"
    }
    close $handle
    error "eco_detailed_route: DRT-1231, stopped for a new session (attempt $attempt)"
  }

  # Router markers left, in all and on the nets of the change
  set touched_set {}
  foreach net_name $touched { dict set touched_set $net_name 1 }
  set handle [open $::env(REPORTS_DIR)/5_route_drc_$name.rpt]
  set report [read $handle]
  close $handle
  set markers 0
  foreach marker [regexp -all -inline {srcs:[^\n]*} $report] {
    foreach {match source} [regexp -all -inline {net:(\S+)} $marker] {
      if {[dict exists $touched_set $source]} {
        incr markers
        break
      }
    }
  }
  set left [llength [regexp -all -inline {srcs:} $report]]
  puts "eco_detailed_route: $left router markers, $markers on the nets of the change"

  # Stop on markers left by a full route, since no later stage can clear them
  if {$left && ![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    error "eco_detailed_route: $left router markers left after detailed routing"
  }
  return $touched
}
