set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]

# The placer keeps a region's members inside it and every other cell outside it, so each region holds only the
# named registers of its unit at 70% density. Their unnamed logic gathers round the region by wire length.
set region_density 0.7
set region_margin [expr {2 * $row_height}]

proc unit_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cell_area {cells} {
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc snap_down {value origin pitch} {
    return [expr {$origin + $pitch * int(floor(double($value - $origin) / $pitch))}]
}

proc add_region {name cells x_min y_min width height} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(0.270 * $dbu)}]
    set site_width [expr {round(0.054 * $dbu)}]
    set x0 [snap_down $x_min [$core xMin] $site_width]
    set y0 [snap_down $y_min [$core yMin] $row_height]
    set x1 [expr {$x0 + $site_width * int(ceil(double($width) / $site_width))}]
    set y1 [expr {$y0 + $row_height * int(ceil(double($height) / $row_height))}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ESTIMATE SRAM SEAM
# The two estimate SRAMs stand back to back, each facing its own lane. The seam and their north edge anchor the
# lanes and the register file.
set seam_x 0
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set seam_x [$box xMin]
    }
    set sram_top [expr {max($sram_top, [$box yMax])}]
}
# Rows stop short of the SRAMs by their halo, so the regions start at the first row above them.
set first_row_y ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $sram_top && [$box xMin] <= $seam_x && [$box xMax] >= $seam_x} {
        if {$first_row_y eq "" || [$box yMin] < $first_row_y} {
            set first_row_y [$box yMin]
        }
    }
}
set guide_y [expr {$first_row_y + $region_margin}]

# REGISTER FILE
# Its four read ports feed both lanes and the tracker, so its registers sit on the seam, between the lanes.
set regfile [unit_cells regfile.*]
set regfile_side [expr {sqrt([cell_area $regfile] / $region_density)}]
set regfile_x [expr {$seam_x - $regfile_side / 2}]
add_region regfile $regfile $regfile_x $guide_y $regfile_side $regfile_side

# MRC LANES
# Each lane's registers sit north of its own estimate SRAM, on its side of the register file.
foreach lane {lane0 lane1} {
    set cells [unit_cells $lane.*]
    set side [expr {sqrt([cell_area $cells] / $region_density)}]
    if {$lane eq "lane0"} {
        set x [expr {$regfile_x - $region_margin - $side}]
    } else {
        set x [expr {$regfile_x + $regfile_side + $region_margin}]
    }
    add_region $lane $cells $x $guide_y $side $side
}
