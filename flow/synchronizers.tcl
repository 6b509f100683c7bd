# SYNCHRONIZER STAGES
# Synthesis names a second stage after the synchronizer's output, so it is found as the flop that a first stage
# drives, directly or through one inverter or buffer.
proc driven_flops {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops [$inst getName]
        } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[driven_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $flops
}

proc synchronizer_stages {block} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match *sync_stage1* [$inst getName]]} {
            lappend stages [$inst getName] {*}[driven_flops [[$inst findITerm QN] getNet] 1]
        }
    }
    return $stages
}
