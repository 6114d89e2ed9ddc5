# Multiplier registers in bit-ordered slices, fixed before global placement
set out $::env(OUT)
read_db $out/4_pdn.odb
set block [ord::get_db_block]

# registers by multiplier and bit
# A multiplier is any instance that holds an op_a_reg, and Yosys appends
# the flip-flop type to a register's name after a dollar sign.
set groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
    if {![regexp {^(.*)/((?:op_[a-z0-9_]*|stage[0-9]+_[a-z0-9_]*)(?:\[[0-9]+\])*)\[([0-9]+)\]$} $name -> multiplier register bit]} {
        continue
    }
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend groups [list $multiplier $register] [list $bit $inst]
}
set multipliers {}
dict for {key bits} $groups {
    if {[string match op_a_reg* [lindex $key 1]]} {
        lappend multipliers [lindex $key 0]
    }
}
set multipliers [lsort -dictionary -unique $multipliers]
if {[llength $multipliers] == 0} {
    error "no multiplier registers (op_a_reg) found"
}
puts "multipliers: $multipliers"

# one column a multiplier
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {[$core dx] / [llength $multipliers] / $site_width * $site_width}]
set gap [expr {2 * $site_width}]

set tallest 0
dict for {key bits} $groups {
    if {[lindex $key 0] in $multipliers} {
        set tallest [expr {max($tallest, [llength $bits])}]
    }
}
set first_row [expr {([$core dy] / $row_height - $tallest) / 2}]

set rows_by_y {}
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] [$row getOrient]
}

set placed 0
set sites [open $out/slice_sites.csv w]
puts $sites "instance,x_um,y_um,orient"
set column 0
foreach multiplier $multipliers {
    set x [expr {$core_left + $column * $column_pitch + $gap}]
    set registers {}
    foreach key [dict keys $groups] {
        if {[lindex $key 0] eq $multiplier} {
            lappend registers $key
        }
    }
    foreach key [lsort -dictionary $registers] {
        set width 0
        foreach entry [lsort -integer -index 0 [dict get $groups $key]] {
            lassign $entry bit inst
            set y [expr {$core_bottom + ($first_row + $bit) * $row_height}]
            $inst setOrient [dict get $rows_by_y $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr placed
            set width [expr {max($width, [[$inst getMaster] getWidth])}]
            puts $sites [format "%s,%.3f,%.3f,%s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
        }
        set x [expr {$x + $width + $gap}]
    }
    if {$x > $core_left + ($column + 1) * $column_pitch} {
        error "registers of $multiplier do not fit in a column of [ord::dbu_to_microns $column_pitch] um"
    }
    incr column
}
close $sites
puts "sliced registers: $placed in [llength $multipliers] columns"

write_db $out/5_slice.odb
