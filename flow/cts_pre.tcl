# Clock tree preparation

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Buffer every port that has no buffer of its own
# The scan ports are wired after the flow buffers its ports, and timing repair
# may share a port's net with other loads, so each port is checked again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set buffered 0
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] && [llength [$net getBTerms]] == 1} { set buffered 1 }
  }
  if {$buffered} continue
  set name [$bterm getName]
  set inst [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"]
  set inner [odb::dbNet_create $block "port_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
  foreach iterm $iterms { $iterm disconnect; $iterm connect $inner }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
puts "cts_pre: $added port buffers added"

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
