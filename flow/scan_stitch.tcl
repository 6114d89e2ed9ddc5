# Scan chains stitched by location, each within one clock
set out $::env(OUT)
read_db $out/6_global.odb
set block [ord::get_db_block]

# Clock port of a clock net, traced back through clock gates
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# Half-perimeter (um) and load count of a flip-flop's Q net, for the last
# tail_choice flip-flops of a chain
set tail_choice 16
proc q_net_key {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return {0 0}
    }
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        incr loads
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    return [list $length $loads]
}

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# chains of each clock
# The flip-flops are cut into strips of equal count, and each chain runs out
# along one half of its strip and back along the other, so that both of its
# ends lie near the scan pins.
set report [open $out/scan_chains.csv w]
puts $report "chain,clock,flops,first,last"
foreach {clock first last} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "no scan flip-flops on $clock"
    }

    # strips from the pin edge
    set pin_box [lindex [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBoxes] 0]
    set die [$block getDieArea]
    set upright [expr {[$pin_box yMax] == [$die yMax] || [$pin_box yMin] == [$die yMin]}]
    set across [expr {$upright ? 0 : 1}]
    set along [expr {$upright ? 1 : 0}]
    set from_far [expr {$upright ? [$pin_box yMax] == [$die yMax] : [$pin_box xMax] == [$die xMax]}]

    set members [lsort -integer -index $across [dict get $flops $clock]]
    set chains [expr {$last - $first + 1}]
    set total [llength $members]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set begin [expr {$chain * $total / $chains}]
        set end [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $members $begin $end]
        set half [expr {[llength $strip] / 2}]
        set out_leg [lsort -integer -index $along [lrange $strip 0 [expr {$half - 1}]]]
        set back_leg [lsort -integer -index $along [lrange $strip $half end]]
        if {$from_far} {
            set strip [concat [lreverse $out_leg] $back_leg]
        } else {
            set strip [concat $out_leg [lreverse $back_leg]]
        }
        set port [expr {$first + $chain}]

        # chain end
        # The last flip-flop also drives the scan output, which has 1.1 ns
        # in the functional mode, so of the chain's last tail_choice
        # flip-flops the one with the shortest Q net becomes the last. A
        # synchronizer's first stage must not end a chain, because the
        # tester would then sample it asynchronously.
        set best ""
        set best_key {}
        set count [llength $strip]
        for {set k [expr {max(0, $count - $::tail_choice)}]} {$k < $count} {incr k} {
            set inst [lindex $strip $k 2]
            if {[string match *stage1* [$inst getName]]} {
                continue
            }
            set key [q_net_key $inst]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $k
                set best_key $key
            }
        }
        if {$best eq ""} {
            error "chain $port: no flip-flop to end on among its last $::tail_choice"
        }
        set strip [concat [lreplace $strip $best $best] [list [lindex $strip $best]]]

        # chain stitching
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port\]"]
            [$block findBTerm "scan_in\[$port\]"] connect $previous
        }
        foreach entry $strip {
            set inst [lindex $entry 2]
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $previous
            }
        }

        # scan output connection
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        puts $report "$port,$clock,[llength $strip],[[lindex $strip 0 2] getName],[[lindex $strip end 2] getName]"
    }
    dict unset flops $clock
}
close $report

if {[dict size $flops] > 0} {
    error "scan flip-flops on clocks without chains: [dict keys $flops]"
}

write_db $out/7_stitched.odb
