# cdm_top floorplan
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

# die outline
# The die is twice as wide as high, so its height h solves
# (2h - 2mx)(h - 2my) = core area, where the core area adds the four tile
# footprints to the cells and SRAMs at UTILIZATION.
set core_area [expr {($cell_area * $::env(PLACE_GROWTH) + $sram_area) / ($::env(UTILIZATION) / 100.0) + $tile_area}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set b [expr {4 * $margin_y + 2 * $margin_x}]
set die_height [expr {($b + sqrt($b * $b - 8 * (4 * $margin_x * $margin_y - $core_area))) / 4}]

# rows across the core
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
proc macro_widths {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [width $name]}]
    }
    return $total
}
proc row_width {names} {
    return [expr {[macro_widths $names] + $::spacing * ([llength $names] - 1)}]
}
proc row_height {names} {
    return [tcl::mathfunc::max {*}[lmap name $names {height $name}]]
}
# SRAM rows A and B
set row_a {u_geom.u_sram u_obs0.u_sram u_obs1.u_sram u_obs2.u_sram u_obs3.u_sram}
set row_b {u_link0.u_sram u_link1.u_sram u_link2.u_sram u_link3.u_sram}
set tile_row_width [expr {4 * $tile_width + 3 * $channel}]
set row_b_width [expr {[macro_widths $row_b] + $row_gap * ([llength $row_b] + 1)}]
set needed [tcl::mathfunc::max $tile_row_width [row_width $row_a] $row_b_width]
set die_height [expr {max($die_height, ($needed + 2 * $margin_x) / 2)}]

# band above the tiles
set channel_1 $::env(CHANNEL_1)
set rows_height [expr {[row_height $row_a] + [row_height $row_b]}]
set die_height [expr {max($die_height, $tile_height + $rows_height + $channel_1 + $::env(MIN_CHANNEL) + 2 * $margin_y)}]
set core_width [expr {0.48 * round((2 * $die_height - 2 * $margin_x) / 0.48)}]
set core_height [expr {3.78 * round(($die_height - 2 * $margin_y) / 3.78)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, tiles %.0f um2" $cell_area $sram_area $tile_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# Metal1 to Metal5 take the cells' own grid, because the platform's tracks
# miss the pins and slow routing down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros on the grid
set left $margin_x
set right [expr {$margin_x + $core_width}]
set bottom $margin_y
set top [expr {$margin_y + $core_height}]
proc place {name x y orient} {
    set inst [macro $name]
    set x [expr {$::left + 0.48 * round(($x - $::left) / 0.48)}]
    set y [expr {$::bottom + 3.78 * floor(($y - $::bottom) / 3.78)}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# tiles along the south edge
for {set tile 0} {$tile < 4} {incr tile} {
    place u_tile$tile [expr {$left + $tile * ($tile_width + $channel)}] $bottom R0
}

# row A, pins south
set x $left
foreach name $row_a {
    place $name $x [expr {$top - [height $name]}] R0
    set x [expr {$x + [width $name] + $spacing}]
}
set row_b_top [expr {$top - [row_height $row_a] - $channel_1}]
# row B, spread evenly
# The signals between the two channels can cross row B only in its free
# spaces, since the SRAMs block Metal1 to Metal4. Equal spaces put one
# within half an SRAM's width of each obstacle SRAM, so that its nets do not
# run over a link SRAM.
set free [expr {$right - $left - [macro_widths $row_b]}]
set space [expr {$free / ([llength $row_b] + 1)}]
if {$space < $row_gap} {
    error [format "row B leaves %.2f um between its SRAMs, less than %s um" $space $row_gap]
}
set x [expr {$left + $space}]
foreach name $row_b {
    place $name $x [expr {$row_b_top - [height $name]}] R0
    set x [expr {$x + [width $name] + $space}]
}
if {[microns [[[macro [lindex $row_b end]] getBBox] xMax]] > $right} {
    error "row B runs past the core's east edge"
}

# row B spaces blocked
set row_b_bottom [tcl::mathfunc::min {*}[lmap name $row_b {microns [[[macro $name] getBBox] yMin]}]]
foreach west [lrange $row_b 0 end-1] east [lrange $row_b 1 end] {
    set gap_left [microns [[[macro $west] getBBox] xMax]]
    set gap_right [microns [[[macro $east] getBBox] xMin]]
    puts [format "row B gap %.2f um (x %.2f to %.2f)" [expr {$gap_right - $gap_left}] $gap_left $gap_right]
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $gap_left] [ord::microns_to_dbu $row_b_bottom] \
        [ord::microns_to_dbu $gap_right] [ord::microns_to_dbu $row_b_top]
}

# macro halos
# Row pieces narrower than one pitch of the TopMetal1 straps (75.6 um)
# would get no supply, so they are cut too, the channels between the tiles
# among them.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# pin placement
source flow/pins_top.tcl

write_db $out/3_floorplan.odb
