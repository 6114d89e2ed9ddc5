# Global placement, with the pins placed again once the cells have sites
set out $::env(OUT)
set level [string map {cdm_ {}} $::env(DESIGN)]
source flow/platform.tcl
read_db $out/[expr {$level eq "tile" ? "5_slice.odb" : "5_sram.odb"}]
set flow_test_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Clock gates, the hold latch, antenna cells, fill and decap stay out of
# sizing and buffering.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Metal1 is left to the cells' pins.
set_routing_layers -signal Metal2-[lindex $::env(SIGNAL_LAYERS) end]

# a buffer at every switching port
buffer_ports -inputs -outputs

# A first pass without pins gives the pin placer its cell positions. The
# timing-driven pass sizes and buffers as it goes.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins_$level.tcl
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# The top's SRAM pin registers are held at their sites for global
# placement only, so that repair can size them and legalization make room.
if {$level eq "top"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# supplies of the new buffers
global_connect

write_db $out/6_global.odb
