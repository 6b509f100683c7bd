# RAIL VIAS OUT
# The rails' V1 arrays leave the database while the router runs and come back in rail_vias_in.tcl. The
# router keeps every finished worker's copy of the shapes around it until a quarter of the die is done,
# and these 3.9 million cuts are about 40% of that. Their M1 and M2 lie inside the rails, which stay.
set ::rail_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL" || [[$via getBottomLayer] getName] != "M1"} {
        continue
      }
      lappend ::rail_vias [list $swire $via {*}[$box getViaXY] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
    }
  }
}
puts "Rail vias out for detailed routing: [llength $::rail_vias]"
