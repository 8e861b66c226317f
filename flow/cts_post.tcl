# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find the leaf nets of each ungated register tree
# A leaf is a net from a clock buffer to flops whose buffers trace back to the
# port without passing a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set trace $net
  set root ""
  while {$root eq ""} {
    if {[llength [$trace getBTerms]]} { set root [[lindex [$trace getBTerms] 0] getName]; break }
    set source [$trace getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} { set root none; break }
    set trace [[[$source getInst] findITerm A] getNet]
  }
  dict set leaves [$net getName] [list $root [$driver getInst]]
}

# Hang each SRAM clock pin on the nearest leaf of its clock's register tree
foreach entry $::sram_clock_pins {
  lassign $entry name clock
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {!$found} { set box [$inst getBBox]; set x [$box xMin]; set y [$box yMin] }
  set best ""
  set distance 0
  dict for {leaf info} $leaves {
    lassign $info root buffer
    if {$root ne $clock} continue
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $d < $distance} { set best $leaf; set distance $d }
  }
  if {$best eq ""} { error "cts_post: no leaf of $clock for $name" }
  $pin connect [$block findNet $best]
  puts "cts_post: $name/clk on $best, [expr {$distance / double([$block getDbUnitsPerMicron])}] um from its buffer"
}

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(RRU_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
