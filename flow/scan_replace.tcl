# SCAN FLOPS
# scan_replace fails on this platform, and swapMaster refuses a master with more pins, so each flop is rebuilt as
# the scan flop of equal drive under its own name. SDFH has QN only, like the DFFHQN that synthesis leaves, so no
# inverter is needed. The synchronizers stay plain. This runs after the floorplan has written its constraints,
# because the timer drops exceptions on instances that are rebuilt, and the later stages read them by name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

# SYNCHRONIZER STAGES
source $::env(FLOW_DIR)/synchronizers.tcl
set synchronizer [synchronizer_stages $block]

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(SL|L|R)$} $name -> drive flavour]} {
        continue
    }
    if {[$inst getName] in $synchronizer} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${inst_name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && [$inst getName] ni $synchronizer} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

puts "scan flops: $swapped swapped, $kept synchronizer stages kept"
