# Final report preparation

# Give M8 and M9 their extraction resistance
# The platform leaves both at zero, which stops the flow's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Rename every net that carries a port's name but not its pin
# A netlist writer joins such a net to the port and so shorts it to the port's
# own driver. Timing repair can leave one behind a port buffer.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set other [$block findNet $name]
  if {$other eq "NULL" || $other eq [$bterm getNet]} continue
  $other rename "[regsub -all {[^A-Za-z0-9]} $name _]internal"
  incr renamed
}
puts "final_pre: $renamed nets renamed off a port's name"
