# Threshold voltage ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Add the SLVT abstracts
# An SLVT cell has its LVT twin's footprint, pins and obstructions and differs
# only in its implant layers, so every routed wire stays valid.
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Read the sign-off extraction, one file for each corner
# Extraction in this session would rewrite the routed wires that it measures
# (OpenROAD issue 11471), and this session writes the database.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Setup slack in ps that each path is swapped up to, and hold slack in ps that a
# cell's pins must keep at FF before it is swapped
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_guard $::env(ECO_VT_HOLD_GUARD)
set share_limit $::env(ECO_VT_SHARE_LIMIT)

# SLVT twin of an LVT cell that drives no clock net, or nothing
# Flops are swapped too. An SLVT flop's clock pin is 3% larger at SS, about
# 0.2 fF more on a leaf of 12 flops.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return "" }
  if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set twin "${base}_ASAP7_75t_SL"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Least hold slack over a cell's pins
proc hold_slack {sta_inst} {
  set least 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $least} { set least $slack }
  }
  return $least
}

# Count the logic cells and the SLVT ones among them
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $logic]
}

# Swap the given cells to their twins, and return how many were swapped
proc swap_cells {cells} {
  global swapped
  set count 0
  foreach {sta_inst twin} $cells {
    set inst [sta::sta_to_db_inst $sta_inst]
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    replace_cell $sta_inst $twin
    incr count
  }
  return $count
}

# Cells on the worst path to each endpoint under a slack, read before any other query
# A query of hold slack starts a new path search, which frees the paths found.
proc path_cells {delay slack} {
  set ends [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 100000 -endpoint_path_count 1]
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set sta_inst [[get_property $point pin] instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst ne "NULL"} { dict set cells [$inst getName] $sta_inst }
    }
  }
  return [list [llength $ends] $cells]
}

# Swap the cells of paths under the setup margin, round by round, where hold allows
set swapped {}
set refused {}
for {set round 1} {$round <= 12} {incr round} {
  lassign [path_cells max $setup_margin] failing found
  set cells {}
  dict for {name sta_inst} $found {
    set twin [slvt_twin [sta::sta_to_db_inst $sta_inst]]
    if {$twin eq ""} continue
    if {[hold_slack $sta_inst] < $hold_guard} {
      dict set refused $name 1
      continue
    }
    lappend cells $sta_inst $twin
  }
  set count [swap_cells $cells]
  puts "eco_vt: setup round $round, $failing endpoints under $setup_margin ps, $count cells swapped"
  report_worst_slack -max
  if {$count == 0} break
}
puts "eco_vt: [dict size $refused] cells on failing paths kept for hold"

# Swap the drivers of pins over their slew or capacitance limits
# The report lists every pin, since with -violators it leaves out the pins
# over their capacitance limit.
with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_count 10000000 }
set cells {}
set seen {}
set pins 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin_name]} continue
  incr pins
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set sta_inst [$driver instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set twin [slvt_twin $inst]
    if {$twin ne "" && [hold_slack $sta_inst] >= $hold_guard} { lappend cells $sta_inst $twin }
  }
}
if {$pins == 0 && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
  error "eco_vt: no violating pin read from the slew and capacitance report"
}
puts "eco_vt: $pins pins over a limit, [swap_cells $cells] drivers swapped"

# Swap back the cells of failing hold paths
for {set round 1} {$round <= 12} {incr round} {
  lassign [path_cells min 0] failing found
  set count 0
  dict for {name sta_inst} $found {
    if {![dict exists $swapped $name]} continue
    set master [dict get $swapped $name]
    if {$master eq [[[sta::sta_to_db_inst $sta_inst] getMaster] getName]} continue
    replace_cell $sta_inst $master
    incr count
  }
  puts "eco_vt: hold round $round, $failing failing endpoints, $count cells swapped back"
  if {$count == 0} break
}

# Report the result
set final 0
dict for {name master} $swapped {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { incr final }
}
lassign [slvt_share] slvt logic
set share [expr {100.0 * $slvt / $logic}]
puts [format "eco_vt: %d cells swapped to SLVT, %d of %d logic cells SLVT (%.2f%%)" $final $slvt $logic $share]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
if {$share > $share_limit} {
  error "eco_vt: SLVT share [format %.2f $share]% is over $share_limit%"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
