# Tile that a scan port's net reaches through buffers and delay cells
# alone, or "" where the net reaches anything else
proc port_tile {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set nets [list $net]
    set seen [list $net]
    set reached {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend reached $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {[[$other getMTerm] getSigType] ni {POWER GROUND} && $next ne "NULL" && $next ni $seen} {
                    lappend seen $next
                    lappend nets $next
                }
            }
        }
    }
    if {[llength $reached] == 1 && [[[lindex $reached 0] getMaster] getName] eq "cdm_tile"} {
        return [lindex $reached 0]
    }
    return ""
}
