# Netlist with supply pins of a routed level, for the chip's LVS
set out $::env(OUT)
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
read_db $out/final.odb
set block [ord::get_db_block]

# supply pins on the grid
set connected 0
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr connected
        }
    }
}
puts "supply pins connected: $connected, open: [llength $open]"
if {[llength $open] > 0} {
    error "supply pins off the grid: [lrange $open 0 9]"
}

write_verilog -include_pwr_gnd $handoff/${design}_pg.v
