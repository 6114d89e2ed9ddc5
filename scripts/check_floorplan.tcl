# Floorplan and scan check of a placed or routed level
set design $::env(DESIGN)
set out $::env(OUT)
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/8_placed.odb"}]
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# specification targets
set targets {
    cdm_tile {utilization 58 top_layer Metal4 power_layer Metal5}
    cdm_top {utilization 52 top_layer Metal5 power_layer TopMetal1}
}
set utilization_target [dict get $targets $design utilization]
set top_layer_limit [dict get $targets $design top_layer]
set power_layer [dict get $targets $design power_layer]
set utilization_tolerance 2.0
set chain_limit 400
set channel_limit 25.0
set row_gap_target 150.0
set slice_tolerance 2.0
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# level flow settings
set settings {}
set handle [open $::env(SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp "^${design}_(\[A-Z_\]+)\\s*=\\s*(.*)$" $line -> key value]} {
        dict set settings $key [string trim $value]
    }
}
close $handle
lassign [dict get $settings SIGNAL_LAYERS] bottom_layer top_layer
result [expr {[lsearch $layer_order $top_layer] <= [lsearch $layer_order $top_layer_limit] && $bottom_layer eq "Metal1"}] \
    "signal layers $bottom_layer to $top_layer (limit Metal1 to $top_layer_limit)"
result [expr {[dict get $settings UTILIZATION] == $utilization_target}] \
    "utilization setting [dict get $settings UTILIZATION]% (target $utilization_target%)"

# cells, macros and utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "cdm_tile"} {
        set tile_area [expr {$tile_area + $area}]
        lappend macros $inst
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
# The core is sized for the routed cells, so the target holds on the routed
# database, and a placed one only reports the figure.
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $tile_area)}]
set utilization_text [format "utilization %.1f%% (target %d%% within %.0f points; cells %.0f, SRAMs %.0f, core %.0f less tiles %.0f um2)" \
    $utilization $utilization_target $utilization_tolerance $cell_area $sram_area $core_area $tile_area]
if {[info exists ::env(CHECK_DB)]} {
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] $utilization_text
} else {
    puts "note  placed $utilization_text; the target is held on the routed database (make check-layout-[string range $design 4 end])"
}

# pin sides
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set band_bottom $die_bottom
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cdm_tile"} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
proc pin_box {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBoxes]
    return [lindex $box 0]
}
proc pin_side {box} {
    if {[$box yMax] == $::die_top} { return north }
    if {[$box yMin] == $::die_bottom} { return south }
    if {[$box xMin] == $::die_left} { return west }
    if {[$box xMax] == $::die_right} { return east }
    return inside
}
source flow/port_tile.tcl
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [pin_box $bterm]
    set side [pin_side $box]
    set layer [[$box getTechLayer] getName]
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer_limit]} {
        lappend misplaced "$name on $layer"
    }
    if {$design eq "cdm_tile"} {
        set wanted north
        set in_band 1
    } elseif {[string match east_* $name]} {
        set wanted east
        set in_band [expr {[$box yMin] >= $band_bottom}]
    } elseif {[string match scan_* $name] && [port_tile $bterm] ne ""} {
        set tile_box [[port_tile $bterm] getBBox]
        set wanted [expr {[$tile_box xMin] + [$tile_box xMax] > [$core xMin] + [$core xMax] ? "east" : "west"}]
        set in_band [expr {[$box yMin] >= $band_bottom}]
    } elseif {$name eq "clk"} {
        set wanted west
        set in_band 1
    } else {
        set wanted west
        set in_band [expr {[$box yMin] >= $band_bottom}]
    }
    if {$side ne $wanted || !$in_band} {
        lappend misplaced "$name on $side at y [microns [$box yMin]]"
    }
}
result [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}])"

set clock_box [pin_box [$block findBTerm clk]]
if {$design eq "cdm_tile"} {
    set offset [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ($die_left + $die_right) / 2}]
} else {
    set offset [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ($die_bottom + $die_top) / 2}]
}
result [expr {abs([microns $offset]) <= 2.0}] [format "clk %.2f um from the middle of its edge" [microns $offset]]

# power pins and TopMetal2
set power_layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set power_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[dict keys $power_layers] eq [list $power_layer]}] "power pins on [dict keys $power_layers] (target $power_layer)"
set chip_layer 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr chip_layer
            }
        }
    }
}
result [expr {$chip_layer == 0}] "no supply wires on TopMetal2 ($chip_layer found)"

# macros of the top
if {$design eq "cdm_top"} {
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($die_ratio - 2.0) <= 0.02}] [format "die width over height %.3f (target 2)" $die_ratio]

    proc inst {name} {
        return [[ord::get_db_block] findInst $name]
    }
    set previous ""
    for {set tile 0} {$tile < 4} {incr tile} {
        set inst [inst u_tile$tile]
        set box [$inst getBBox]
        result [expr {[$inst getOrient] eq "R0" && [$box yMin] == [$core yMin]}] "u_tile$tile R0 on the core's south edge"
        if {$previous ne ""} {
            set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            result [expr {$channel > 0 && $channel <= $channel_limit}] [format "channel west of u_tile$tile %.2f um (at most %.0f)" $channel $channel_limit]
        }
        set previous $inst
    }

    # SRAM rows, pins south
    set row_a {u_geom.u_sram u_obs0.u_sram u_obs1.u_sram u_obs2.u_sram u_obs3.u_sram}
    set row_b {u_link0.u_sram u_link1.u_sram u_link2.u_sram u_link3.u_sram}
    foreach name [concat $row_a $row_b] {
        result [expr {[[inst $name] getOrient] eq "R0"}] "$name R0, pins south"
    }
    set a_bottom [tcl::mathfunc::min {*}[lmap name $row_a {[[inst $name] getBBox] yMin}]]
    set a_top [tcl::mathfunc::max {*}[lmap name $row_a {[[inst $name] getBBox] yMax}]]
    result [expr {[microns [expr {[$core yMax] - $a_top}]] < 3.78}] "row A on the core's north edge"
    set b_top [tcl::mathfunc::max {*}[lmap name $row_b {[[inst $name] getBBox] yMax}]]
    result [expr {$b_top < $a_bottom}] [format "row B below row A (channel 1 %.2f um)" [microns [expr {$a_bottom - $b_top}]]]
    # spaces in row B
    set edges [list [$core xMin]]
    foreach name $row_b {
        lappend edges [[[inst $name] getBBox] xMin] [[[inst $name] getBBox] xMax]
    }
    lappend edges [$core xMax]
    foreach {west east} $edges {
        set space [microns [expr {$east - $west}]]
        result [expr {$space >= $row_gap_target}] [format "space in row B at x %.1f um: %.1f um (at least %.0f)" [microns $west] $space $row_gap_target]
    }

    # standard cells off the halos
    set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
                incr intruders
                break
            }
        }
    }
    result [expr {$intruders == 0}] "standard cells inside a macro halo: $intruders"

    # cells in row B's spaces
    set other 0
    foreach blockage [$block getBlockages] {
        set gap [$blockage getBBox]
        foreach inst $cells {
            lassign [$inst getLocation] x y
            if {$x >= [$gap xMin] && $x < [$gap xMax] && $y >= [$gap yMin] && $y < [$gap yMax]} {
                if {![regexp {^sg13g2_(buf|inv|sdf|tie)} [[$inst getMaster] getName]]} {
                    incr other
                }
            }
        }
    }
    result [expr {$other == 0}] "logic other than repeaters and flip-flops in row B's spaces: $other cells"
}

# sliced registers on their sites
if {$design eq "cdm_tile"} {
    set handle [open $out/slice_sites.csv]
    gets $handle
    set moved 0
    set total 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name x y orient
        set inst [$block findInst $name]
        incr total
        if {$inst eq "NULL"} {
            incr moved
            continue
        }
        lassign [$inst getLocation] at_x at_y
        if {abs([microns $at_x] - $x) > $slice_tolerance || abs([microns $at_y] - $y) > $slice_tolerance} {
            incr moved
        }
    }
    close $handle
    result [expr {$total > 0 && $moved == 0}] "sliced registers off their sites by more than $slice_tolerance um: $moved of $total"
}

# scan chains
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}
proc follow {net} {
    # through the repair buffers and hold delay cells on the chain, to the
    # next SCD or a port
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set result [follow [[[$iterm getInst] findITerm [expr {[string match *inv* [[[$iterm getInst] getMaster] getName]] ? "Y" : "X"}]] getNet]]
            if {[lindex $result 0] ne "none"} {
                return $result
            }
        }
    }
    return {none {}}
}
set scan_flops 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chains 0
set longest 0
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [follow [$bterm getNet]] kind item
    if {$kind ne "flop"} {
        continue
    }
    incr chains
    set length 0
    set clocks {}
    set last ""
    while {$kind eq "flop"} {
        incr length
        dict set clocks [clock_of $item] 1
        set last $item
        set q [[$item findITerm Q] getNet]
        if {$q eq "NULL"} {
            set kind none
            break
        }
        lassign [follow $q] kind item
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        lappend chain_faults "[$bterm getName] holds $length flip-flops"
    }
    if {[dict size $clocks] != 1} {
        lappend chain_faults "[$bterm getName] mixes clocks [dict keys $clocks]"
    }
    if {$kind ne "port"} {
        lappend chain_faults "[$bterm getName] does not reach a scan output"
    }
    if {[string match *stage1* [$last getName]]} {
        lappend chain_faults "[$bterm getName] ends on a synchronizer's first stage"
    }
}
result [expr {$chains > 0 && [llength $chain_faults] == 0}] \
    "$chains scan chains, longest $longest (at most $chain_limit)[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 5]" : ""}]"
result [expr {$chained == $scan_flops}] "scan flip-flops in chains: $chained of $scan_flops"

puts "check_floorplan $design: $failures failures"
if {$failures > 0} {
    exit 1
}
