# cdm_tile floorplan
set out $::env(OUT)
source flow/platform.tcl
read_db $out/2_scan.odb
set flow_test_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# die outline
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area * $::env(PLACE_GROWTH) / ($::env(UTILIZATION) / 100.0)}]
set core_width [expr {0.48 * round(sqrt($core_area / $::env(ASPECT)) / 0.48)}]
set core_height [expr {3.78 * round($core_area / $core_width / 3.78)}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# Metal1 to Metal5 take the cells' own grid, because the platform's tracks
# miss the pins and slow routing down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# pin placement
source flow/pins_tile.tcl

write_db $out/3_floorplan.odb
