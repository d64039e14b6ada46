# The registers that drive an SRAM's inputs, found by walking back from the
# inputs through combinational cells to the first sequential cells.
proc input_registers {inst} {
    set registers [dict create]
    set seen [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {![string match ICG* [$master getName]]} {
                    dict set registers [$source getName] 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    return [dict keys $registers]
}
