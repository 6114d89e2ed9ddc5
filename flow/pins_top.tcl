# Top pins, on the west and east edges beside the band
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# band and edge SRAMs
# Pins stay below an SRAM at the end of their edge, because they could not
# cross its Metal1 to Metal4 obstructions.
set band_bottom 0
set west_top $die_height
set east_top $die_height
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] eq "cdm_tile"} {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } elseif {[$master isBlock]} {
        set low [expr {[ord::dbu_to_microns [$box yMin]] - 10}]
        if {[ord::dbu_to_microns [$box xMin]] < 50} {
            set west_top [expr {min($west_top, $low)}]
        }
        if {[ord::dbu_to_microns [$box xMax]] > $die_width - 50} {
            set east_top [expr {min($east_top, $low)}]
        }
    }
}

# clock pin
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$die_height / 2}]] -pin_size {1.00 0.20} -force_to_die_boundary

source flow/port_tile.tcl

# pin sides
set middle [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + [ord::dbu_to_microns [[$block getCoreArea] xMax]]}]
set middle [expr {$middle / 2}]
set east {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    set side west
    if {[string match east_* $name]} {
        set side east
    } elseif {[string match scan_* $name]} {
        set tile [port_tile $bterm]
        if {$tile ne ""} {
            set box [$tile getBBox]
            if {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] > $middle} {
                set side east
            }
        }
    }
    lappend $side $name
}
set_io_pin_constraint -region right:$band_bottom-$east_top -pin_names $east
set_io_pin_constraint -region left:$band_bottom-$west_top -pin_names $west
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 \
    -exclude top:* -exclude bottom:*
