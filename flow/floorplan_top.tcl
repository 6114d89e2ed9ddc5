# cdm_top floorplan: outline from the measured area, tiles and SRAM rows
# placed by name, halos, row gap and pins
set out $::env(OUT)
source flow/platform.tcl
read_db $out/2_scan.odb
set flow_test_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# areas by kind
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "cdm_tile"} {
        set tile_master $master
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_area [expr {4 * $tile_width * $tile_height}]

# outline
# Utilization here is standard cells and SRAMs over the core less the four
# tile footprints. The die is twice as wide as high, so its height solves
# (2h - 2mx)(h - 2my) = core area.
set core_area [expr {($cell_area * $::env(PLACE_GROWTH) + $sram_area) / ($::env(UTILIZATION) / 100.0) + $tile_area}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set b [expr {4 * $margin_y + 2 * $margin_x}]
set die_height [expr {($b + sqrt($b * $b - 8 * (4 * $margin_x * $margin_y - $core_area))) / 4}]

# The tile row and the SRAM rows with their gap must fit across the core.
set channel $::env(TILE_CHANNEL)
set spacing $::env(MACRO_SPACING)
set halo $::env(MACRO_HALO)
set row_gap $::env(ROW_GAP)
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    return $inst
}
proc width {name} {
    return [microns [[[macro $name] getMaster] getWidth]]
}
proc height {name} {
    return [microns [[[macro $name] getMaster] getHeight]]
}
set row_a {u_obs0.u_sram u_obs1.u_sram u_link0.u_sram}
set row_b {u_obs2.u_sram u_obs3.u_sram u_link1.u_sram}
set row_c {u_geom.u_sram u_link2.u_sram u_link3.u_sram}
set needed [expr {4 * $tile_width + 3 * $channel}]
foreach row [list $row_a $row_b $row_c] {
    set row_width [expr {2 * $spacing + $row_gap}]
    foreach name $row {
        set row_width [expr {$row_width + [width $name]}]
    }
    set needed [expr {max($needed, $row_width)}]
}
set die_height [expr {max($die_height, ($needed + 2 * $margin_x) / 2)}]

# The band above the tiles must hold the three rows and both channels.
set rows_height 0
foreach row [list $row_a $row_b $row_c] {
    set rows_height [expr {$rows_height + [tcl::mathfunc::max {*}[lmap name $row {height $name}]]}]
}
set die_height [expr {max($die_height, $tile_height + $rows_height + 2 * $::env(MIN_CHANNEL) + 2 * $margin_y)}]
set core_width [expr {0.48 * round((2 * $die_height - 2 * $margin_x) / 0.48)}]
set core_height [expr {3.78 * round(($die_height - 2 * $margin_y) / 3.78)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, tiles %.0f um2" $cell_area $sram_area $tile_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' own grid: 0.48 um across and 0.42 um up on
# Metal1 to Metal5. The platform's tracks miss the pins and slow routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros go on the site and row grid, so that the rows cut cleanly.
set left $margin_x
set right [expr {$margin_x + $core_width}]
set bottom $margin_y
set top [expr {$margin_y + $core_height}]
proc place {name x y orient} {
    set inst [macro $name]
    set x [expr {$::left + 0.48 * floor(($x - $::left) / 0.48)}]
    set y [expr {$::bottom + 3.78 * floor(($y - $::bottom) / 3.78)}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# tiles along the south edge, west to east
for {set tile 0} {$tile < 4} {incr tile} {
    place u_tile$tile [expr {$left + $tile * ($tile_width + $channel)}] $bottom R0
}

# SRAM rows
# Row A hangs from the core's top edge with its pins south, facing channel
# 1. Rows B and C stand back to back: B mirrored with its pins north onto
# channel 1, C with its pins south onto channel 2. In each row the first two
# macros sit at the west edge, and the third follows the aligned gap, which
# starts where the wider of rows B and C ends. The band east of the rows is
# left to logic.
set band_bottom [expr {$bottom + $tile_height}]
set height_a [tcl::mathfunc::max {*}[lmap name $row_a {height $name}]]
set height_b [tcl::mathfunc::max {*}[lmap name $row_b {height $name}]]
set height_c [tcl::mathfunc::max {*}[lmap name $row_c {height $name}]]
set free_height [expr {$top - $band_bottom - $height_a - $height_b - $height_c}]

# Channel 2 holds most of the logic (AHB, joint, kinematics, feeder, min
# tree), so it gets two thirds of the free height, and channel 1 at least
# the narrowest channel allowed.
set channel_1 [expr {max($::env(MIN_CHANNEL), $free_height / 3)}]
set row_b_top [expr {$top - $height_a - $channel_1}]
set gap_left 0
foreach row [list $row_b $row_c] {
    lassign $row first second
    set gap_left [expr {max($gap_left, $left + [width $first] + $spacing + [width $second])}]
}
# one site more, since placing rounds down to the site grid
set third_left [expr {$gap_left + $row_gap + 0.48}]
foreach {row orient} [list $row_a R0 $row_b MX $row_c R0] {
    lassign $row first second third

    # Row C hangs from the lowest bottom edge that row B actually got.
    switch $orient$first {
        R0u_obs0.u_sram {set row_top $top}
        MXu_obs2.u_sram {set row_top $row_b_top}
        default {
            set row_top [tcl::mathfunc::min {*}[lmap name $row_b {microns [[[macro $name] getBBox] yMin]}]]
        }
    }
    place $first $left [expr {$row_top - [height $first]}] $orient
    place $second [expr {$left + [width $first] + $spacing}] [expr {$row_top - [height $second]}] $orient
    place $third $third_left [expr {$row_top - [height $third]}] $orient
}

# aligned gap through rows B and C
set gap_left 0
set gap_right $right
foreach row [list $row_b $row_c] {
    lassign $row first second third
    set gap_left [expr {max($gap_left, [microns [[[macro $second] getBBox] xMax]])}]
    set gap_right [expr {min($gap_right, [microns [[[macro $third] getBBox] xMin]])}]
}
puts [format "row gap %.2f um (x %.2f to %.2f)" [expr {$gap_right - $gap_left}] $gap_left $gap_right]
if {$gap_right - $gap_left < $row_gap} {
    error "rows B and C leave less than $row_gap um of aligned gap"
}

# The gap carries the signals between the two channels on Metal2 and
# Metal4, so it gets a hard placement blockage and keeps its tracks free.
set row_c_bottom [tcl::mathfunc::min {*}[lmap name $row_c {microns [[[macro $name] getBBox] yMin]}]]
odb::dbBlockage_create $block \
    [ord::microns_to_dbu $gap_left] [ord::microns_to_dbu $row_c_bottom] \
    [ord::microns_to_dbu $gap_right] [ord::microns_to_dbu $row_b_top]

# Halos: no rows within the halo of a macro. Row pieces narrower than one
# pitch of the TopMetal1 straps (75.6 um) would get no supply, so they go
# too, among them the channels between the tiles.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# pins
source flow/pins_top.tcl

write_db $out/3_floorplan.odb
