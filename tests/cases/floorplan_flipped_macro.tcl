# A combiner bank is flipped upside down, so its orientation and the west-to-east sequence are wrong.
set flipped [[ord::get_db_block] findInst {combiner.banks[0].memory.macro}]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
