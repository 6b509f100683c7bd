# SYNTHESIS AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# A 2:1 core whose height is a whole number of rows and whose width is a whole number of sites.
set row_height 0.270
set site_width 0.054
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_TARGET_ASPECT)
set margin $::env(CORE_EDGE_MARGIN)
set core_goal [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_goal / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach line [list \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_um %.3f x %.3f" $core_width $core_height] \
    [format "die_um %.3f x %.3f" $die_width $die_height] \
    [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts $line
    puts $report $line
}
close $report
