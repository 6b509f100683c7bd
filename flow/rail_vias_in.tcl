# RAIL VIAS IN
foreach rail_via $::rail_vias {
  lassign $rail_via swire via x y shape
  odb::dbSBox_create $swire $via $x $y $shape
}
puts "Rail vias back after detailed routing: [llength $::rail_vias]"
