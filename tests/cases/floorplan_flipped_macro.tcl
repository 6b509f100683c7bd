# The westmost combiner bank is flipped upside down, so its orientation and the west-to-east sequence are wrong.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [list [lindex [$inst getLocation] 0] $inst]
    }
}
set flipped [lindex [lsort -integer -index 0 $banks] 0 1]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setPlacementStatus FIRM
