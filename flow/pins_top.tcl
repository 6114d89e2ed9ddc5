# Top pins: clk at the middle of the west edge, the AHB, joint, reset and
# test pins on the west edge beside the band, the east outputs on the east
# edge beside the band, where the min tree sits
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdm_tile"} {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$die_height / 2}]] -pin_size {1.00 0.20} -force_to_die_boundary

set east {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {[string match east_* $name]} {
        lappend east $name
    } else {
        lappend west $name
    }
}
set_io_pin_constraint -region right:$band_bottom-$die_height -pin_names $east
set_io_pin_constraint -region left:$band_bottom-$die_height -pin_names $west
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 \
    -exclude top:* -exclude bottom:*
