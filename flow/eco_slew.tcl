# Slew and capacitance ECO on the routed database
#
# Buffers only the nets that carry a pin over its slew or capacitance limit in
# sign-off's extraction, with every other net and cell held as it is, and
# routes again only the nets whose pins changed. The threshold voltage ECO
# (flow/eco_vt.tcl) then runs on its result.
#
# ECO_SLEW_MODE chooses how a net is buffered:
# - repair (the first pass): repair_design on the target nets; a net that it
#   leaves as it was and that is still over a limit gets its loads split by
#   count behind buffers.
# - place (the second pass, on sign-off's extraction of the first pass's
#   result): no repair_design. Each target net's loads are split by place, and
#   each group's buffer is fed from the driver through repeaters, so that no
#   leg of the net is longer than ECO_SLEW_LEG um. The pins that the first pass
#   leaves over a limit are on nets that repair planned on estimated wires: in
#   run 25, repair put one BUFx4f at the driver's end of a 201.5 um net, which
#   then drove 164.6 um of routed wire and read 344.6 ps at SS in sign-off's
#   extraction (47 ohm/um there, against the 32 ohm/um that repair assumes).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  global started
  return "[expr {([clock seconds] - $started) / 60}] min"
}

# Sign-off's extraction at SS and FF, which finds the pins over a limit
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# Nets with a pin over its slew or capacitance limit at either corner
# A line that names a pin and reads VIOLATED and can't be parsed stops the
# session, since a missed net would stay over its limit. The report lists
# every pin: with -violators it leaves out the pins over their capacitance
# limit (on run 21's layout it listed 360 pins over the slew limit and not
# _129188_/Y, which it reports at 23.55 fF against 23.04 fF without it).
proc violating_nets {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_count 10000000 }
  set nets {}
  set pins 0
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "eco_slew: unparsed line '$line'"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} { error "eco_slew: no pin or port $pin_name" }
    incr pins
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  if {$pins == 0 && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    error "eco_slew: no violating pin read from the slew and capacitance report"
  }
  return [list $pins [dict keys $nets]]
}

# Register clock pins over ECO_CLOCK_SLEW ps at either corner (SS reads the
# most), grouped by net
# Sign-off holds clock pins to 60 ps at TT, which the flow doesn't time. In run
# 27's base layout the leaf clknet_leaf_6_u_refcount.list_clk, driven from
# x = 52 um, also reached three flops 46 to 120 um away: they read 69 to 91 ps
# at TT and 83 to 103 ps at SS in sign-off's extraction, and no other clock
# pin read more than 64 ps at SS (read with OpenSTA from sign-off's TT and SS
# extractions of that layout).
proc clock_slew_pins {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "eco_slew: no slew at [get_full_name $pin]" }
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] [get_full_name $pin]
    puts "eco_slew: clock pin [get_full_name $pin] at [format %.1f $slew] ps on [get_full_name $net]"
  }
  return $nets
}

# The cell or net that a clock net's tree starts from: its drivers are followed
# back through buffers, so leaves of one gated clock share the clock gate
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "net [$net getName]" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "cell [$inst getName]" }
  }
}

# Leaves of the clock trees: clock nets driven by a buffer with a register
# clock pin among their loads, as a dict of net name to {root x y}, where x y
# is the driver's place
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
    if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict set leaves [$net getName] [concat [list [clock_root $net]] [$driver getLocation]]
  }
  return $leaves
}

# Move each slow clock pin of a net to the nearest other leaf of the same clock
# gate or port, when that leaf's driver lies within ECO_CLOCK_SPAN um of the
# pin's cell and nearer than its own driver; returns the pins left where they
# were
# The leaves of one tree are balanced, so the move keeps the pin's latency
# close to what it was, where a buffer in front of it would add its delay and
# that of the long wire: in the first trial of run 28, such a buffer made
# u_refcount.list_valid_q[1][9] 84 ps later at FF and left four hold paths
# into the three moved flops at -34 ps.
proc move_clock_pins {round name slow leaves} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $name]]
  set span [ord::microns_to_dbu $::env(ECO_CLOCK_SPAN)]
  if {![dict exists $leaves [$net getName]]} {
    puts "eco_slew: round $round, clock net $name is no leaf driven by a buffer"
    return $slow
  }
  lassign [dict get $leaves [$net getName]] root own_x own_y
  set left {}
  foreach pin_name $slow {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    dict for {leaf place} $leaves {
      lassign $place leaf_root leaf_x leaf_y
      if {$leaf eq [$net getName] || $leaf_root ne $root} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && $distance <= $span} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left $pin_name
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts "eco_slew: round $round, clock pin $pin_name moved from $name to $best,\
      whose driver stands [ord::dbu_to_microns $best_distance] um away ($root)"
  }
  return $left
}

# Group loads {pin x y} that lie within span (DBU, in x plus y) of each other,
# directly or through other loads of the group
proc link_loads {loads span} {
  set groups {}
  set left $loads
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [lindex $group $index] -> x y
      set far {}
      foreach load $left {
        if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) <= $span} {
          lappend group $load
        } else {
          lappend far $load
        }
      }
      set left $far
    }
    lappend groups $group
  }
  return $groups
}

# For slow pins that no leaf near them can take: group a clock net's loads by
# place (link_loads, within ECO_CLOCK_SPAN um),
# and put each group that holds a slow pin and lies farther than the span from
# the driver behind an ECO_CLOCK_BUFFER at its centre, on a net of its own
# marked as a clock; returns the number of buffers
# The buffer's input then takes the long wire, which sign-off doesn't hold to
# the clock pins' limit, and its output reaches the group's pins within the
# span. Pins are taken from the timer and placed from the database, so no
# name is looked up.
proc split_clock_net {round name slow} {
  set sta_net [get_nets $name]
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_slew: clock net $name has [llength $driver] cell drivers"
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set span [ord::microns_to_dbu $::env(ECO_CLOCK_SPAN)]
  set buffers 0
  foreach group [link_loads $loads $span] {
    set pins [lmap load $group { lindex $load 0 }]
    set held 0
    foreach pin $pins {
      if {[get_full_name $pin] in $slow} { set held 1 }
    }
    if {!$held} continue
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $span} {
      puts "eco_slew: round $round, clock net $name: a group of [llength $group] loads with a slow pin lies within the span of its driver, left as it is"
      continue
    }
    set buffer [eco_buffer $round $sta_net $pins \
      [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $::env(ECO_CLOCK_BUFFER)]
    set output [sta::sta_to_db_pin [get_pins $buffer/Y]]
    [$output getNet] setSigType CLOCK
    incr buffers
    puts "eco_slew: round $round, clock net $name: [llength $group] loads behind $buffer at\
      ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"
  }
  return $buffers
}

lassign [violating_nets] pins targets
puts "eco_slew: $pins pins over a limit, on [llength $targets] nets: [lsort $targets]"
set clock_nets [clock_slew_pins]
puts "eco_slew: [dict size $clock_nets] clock nets with a pin over $::env(ECO_CLOCK_SLEW) ps"
if {![llength $targets] && ![dict size $clock_nets]} {
  puts "eco_slew: nothing to buffer, the start database is written as it is"
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
  exit
}

# Note each net's pins and places, and each cell's master, before the repair
set before {}
set start_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [eco_net_shape $net]
  dict set start_wires [$net getName] [eco_wire_size $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_masters $masters

remove_fillers

set eco_slew_buffers 0

# Halve a list of loads {iterm x y} across the longer side of their box until
# no group has more than limit loads, and, with a span (DBU) above 0, until no
# group's box is wider or taller than the span
proc split_loads {loads limit {span 0}} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $limit && ($span <= 0 || max($width, $height) <= $span))} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

# Insert one ECO buffer on a timing net, in front of the given pins, at x y (um),
# of ECO_SLEW_BUFFER unless a cell is given; returns the new buffer's name
# Without its own names the command crashes in this OpenROAD.
proc eco_buffer {round sta_net pins x y {cell ""}} {
  if {![llength $pins]} { error "eco_slew: a buffer on [get_full_name $sta_net] with no load pin" }
  if {$cell eq ""} { set cell $::env(ECO_SLEW_BUFFER) }
  incr ::eco_slew_buffers
  set buffer [insert_buffer -net $sta_net -load_pins $pins -buffer_cell $cell \
    -location [list $x $y] -buffer_name eco_slew_buffer_${round}_$::eco_slew_buffers \
    -net_name eco_slew_net_${round}_$::eco_slew_buffers]
  return [get_full_name $buffer]
}

# Split a net's loads into groups (split_loads), each behind a buffer; returns
# the number of groups
# By count (span 0): each group's buffer stands at the group's centre, or
# beside the driver when there is one group. By place (span above 0): each
# group's buffer stands at the group's centre, unless one group lies within
# the span of the driver (beside the driver then), and repeaters at equal
# steps between the driver and the buffer keep each leg under ECO_SLEW_LEG um.
proc split_net {round name span} {
  global block
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    puts "eco_slew: round $round, $name is over a limit and has no cell driver or no load"
    return 0
  }
  set sta_net [get_nets $name]
  if {[llength $sta_net] != 1} { error "eco_slew: $name names [llength $sta_net] timing nets" }
  # Key pins by name without escapes, since the database keeps the backslashes
  # of bus-like instance names and the timer drops them.
  set sta_pins {}
  foreach pin [get_pins -of_objects $sta_net] {
    dict set sta_pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  lassign [$driver getLocation] driver_x driver_y
  set leg [ord::microns_to_dbu $::env(ECO_SLEW_LEG)]
  set groups [split_loads $loads $::env(ECO_SLEW_GROUP_LOADS) $span]
  set repeaters 0
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      set pin_name [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![dict exists $sta_pins $pin_name]} { error "eco_slew: no timing pin $pin_name on $name" }
      lappend pins [dict get $sta_pins $pin_name]
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {[llength $groups] == 1 && ($span <= 0 || $distance <= $span)} {
      set centre_x $driver_x
      set centre_y $driver_y
      set distance 0
    }
    set buffer [eco_buffer $round $sta_net $pins \
      [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    if {$span <= 0} continue
    # Repeaters from the buffer back to the driver, each in front of the last
    set legs [expr {int(ceil(double($distance) / $leg))}]
    for {set step [expr {$legs - 1}]} {$step >= 1} {incr step -1} {
      set x [expr {$driver_x + ($centre_x - $driver_x) * $step / $legs}]
      set y [expr {$driver_y + ($centre_y - $driver_y) * $step / $legs}]
      set input [get_pins -quiet $buffer/A]
      if {[llength $input] != 1} { error "eco_slew: no input pin A on $buffer" }
      set buffer [eco_buffer $round $sta_net $input \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr repeaters
    }
  }
  puts "eco_slew: round $round, $name: [llength $loads] loads split into [llength $groups] groups,\
    each behind a buffer ($::env(ECO_SLEW_BUFFER)), with $repeaters repeaters"
  return [llength $groups]
}

# Buffer the given nets alone, legalize the new cells, drop the wires of every
# net whose pins changed since the start, and route those globally; returns
# the changed nets
# Every other net, and every cell that is on no given net, is dont_touch.
# No register or clock gate is resized, since that would move its clock pin
# and so a clock wire: the nets that registers drive are buffered instead.
proc repair_round {round nets} {
  global block before masters clock_nets
  if {![llength $nets]} {
    # Only clock pins to mend
  } elseif {$::env(ECO_SLEW_MODE) eq "place"} {
    # Every net over a limit is split by place
    foreach name $nets {
      split_net $round $name [ord::microns_to_dbu $::env(ECO_SLEW_GROUP_SPAN)]
    }
  } else {
    set free_nets [get_nets $nets]
    set free_cells [get_cells -of_objects [get_pins -of_objects $free_nets]]
    set_dont_touch [get_nets *]
    unset_dont_touch $free_nets
    set_dont_touch [get_cells *]
    unset_dont_touch $free_cells
    set_dont_use [get_lib_cells {*/SDF* */DFF* */ICG* */DHL* */DLL* */ASYNC*}]
    repair_design -verbose \
      -slew_margin $::env(ECO_SLEW_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_CAP_MARGIN)
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]

    # A net that repair left as it was and that is still over a limit is split
    # by count: its loads are halved across the longer side of their box until
    # no group has more than ECO_SLEW_GROUP_LOADS loads, and each group gets an
    # ECO_SLEW_BUFFER at its centre, so the driver sees only the buffers (one
    # group takes its buffer beside the driver)
    # Repair plans its buffers on estimated wires, and judges a driver's
    # capacitance without the routed wire: in run 24's first trial it left the
    # 113 loads of net18728 at 389 ps and _129188_/Y at 23.23 fF against 23.04 fF.
    lassign [violating_nets] pins over
    foreach name $over {
      if {$name ni $nets} continue
      if {[eco_net_shape [$block findNet $name]] ne [dict get $before $name]} continue
      puts "eco_slew: round $round, $name left by repair and still over a limit"
      split_net $round $name 0
    }
  }

  # Clock nets with a slow pin, in the first round
  if {$round == 1} {
    set leaves [clock_leaves]
    dict for {name slow} $clock_nets {
      set left [move_clock_pins $round $name $slow $leaves]
      if {[llength $left]} { split_clock_net $round $name $left }
    }
  }

  # Cells new or resized in this round
  set free {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend free $name
      dict set masters $name [list $master ""]
    } elseif {[lindex [dict get $masters $name] 0] ne $master} {
      lappend free $name
      incr resized
    }
  }
  puts "eco_slew: round $round, [expr {[llength $free] - $resized}] cells new, $resized resized ([elapsed])"
  eco_legalize $free
  foreach name $free {
    set inst [$block findInst $name]
    dict set masters $name [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set touched [eco_drop_changed_wires $before]
  puts "eco_slew: round $round, [llength $touched] nets to route again: $touched"

  # Guides for the nets without wires (flow/eco_common.tcl)
  eco_global_route slew_$round
  puts "eco_slew: round $round, global routing done ([elapsed])"
  return $touched
}

# The first round repairs on sign-off's extraction. Its pins over a limit are
# found on routed wires, but repair places its buffers by estimated wires,
# which on these nets are shorter and less resistive than the routed ones, so
# it aims below the limits by ECO_SLEW_SLEW_MARGIN and ECO_SLEW_CAP_MARGIN
# percent. On placement parasitics alone it found 3 of the 360 pins over the
# slew limit. Later rounds, up to ECO_SLEW_ROUNDS, repair the target and
# changed nets that global-route parasitics still find over a limit. Every net
# is estimated from its guides there, so only those nets are judged; sign-off's
# extraction judges the result after detailed routing.
set repair_nets $targets
for {set round 1} {1} {incr round} {
  set touched [repair_round $round $repair_nets]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  lassign [violating_nets] pins nets
  set left {}
  foreach net $nets {
    if {$net in $touched || $net in $targets} { lappend left $net }
  }
  puts "eco_slew: round $round, at global routing [llength $left] target or changed nets over a limit: $left"
  if {![llength $left] || $round >= $::env(ECO_SLEW_ROUNDS)} break
  set repair_nets $left
}
write_db $::env(RESULTS_DIR)/6_0_grt.odb
if {[env_var_exists_and_non_empty ECO_SLEW_STOP_AFTER_GRT]} {
  puts "eco_slew: stopped after global routing (ECO_SLEW_STOP_AFTER_GRT)"
  exit
}

# Detailed routing of the nets without wires
set touched [eco_detailed_route $touched slew]
puts "eco_slew: detailed routing done ([elapsed])"
check_antennas -report_file $::env(REPORTS_DIR)/slew_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Count the change against the start database
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  lassign [dict get $start_masters $name] master place
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$place ne [$inst getLocation]} { incr moved }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [eco_wire_size $net]} { incr rerouted }
}
puts "eco_slew: cells added $added, resized $resized, moved $moved"
puts "eco_slew: nets rerouted $rerouted, [llength $touched] of them with their wires destroyed"

write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts "eco_slew: done ([elapsed])"
