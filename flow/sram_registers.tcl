# SRAM pin registers of the top, fixed beside their pins
set out $::env(OUT)
read_db $out/4_pdn.odb
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

proc is_register {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# registers on SRAM pins
set owners {}
set targets {}
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $sram || ![is_register $inst]} {
                continue
            }
            set pin [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
                dict lappend owners $inst $sram
                dict lappend targets $sram [list $inst $pin_x]
            }
        }
    }
}

# row pieces by height
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# registers under the pin edge
# Each SRAM's capture and input registers go in x order into the rows under
# its pins, because the placer let the link SRAMs' registers drift across
# the band. A register that meets more than one SRAM is left to the placer.
set placed 0
set shared {}
set cursor {}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict keys $targets]]
foreach sram $srams {
    set entries [dict get $targets $sram]
    set sram_bottom [[$sram getBBox] yMin]
    set below {}
    foreach y [lreverse $row_ys] {
        if {$y + $row_height <= $sram_bottom - $halo && [llength $below] < 8} {
            lappend below $y
        }
    }
    foreach y $below {
        if {![dict exists $cursor $y]} {
            dict set cursor $y 0
        }
    }
    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry inst pin_x
        if {[llength [lsort -unique [dict get $owners $inst]]] > 1 || [$inst getPlacementStatus] eq "FIRM"} {
            if {[$inst getPlacementStatus] ne "FIRM"} {
                dict set shared $inst 1
            }
            continue
        }
        set width [[$inst getMaster] getWidth]
        set want [expr {($pin_x - $width / 2) / $site_width * $site_width}]
        set done 0
        foreach y $below {
            set x [expr {max($want, [dict get $cursor $y])}]
            if {$x - $want > 6 * $width} {
                continue
            }
            foreach piece [dict get $rows $y] {
                lassign $piece low high orient
                if {$x >= $low && $x + $width <= $high} {
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    dict set cursor $y [expr {$x + $width}]
                    set done 1
                    break
                }
            }
            if {$done} {
                break
            }
        }
        if {$done} {
            incr placed
        } else {
            puts "no site beside [[$sram getMaster] getName] [$sram getName] for [$inst getName]"
        }
    }
}
puts "SRAM pin registers fixed beside their pins: $placed, shared by several SRAMs and left to the placer: [dict size $shared]"

write_db $out/5_sram.odb
