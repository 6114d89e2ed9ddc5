# Global placement
set out $::env(OUT)
set level [string map {cdm_ {}} $::env(DESIGN)]
source flow/platform.tcl
read_db $out/[expr {$level eq "tile" ? "5_slice.odb" : "5_sram.odb"}]
set flow_test_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# cells kept from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# signal layers above Metal1
set_routing_layers -signal Metal2-[lindex $::env(SIGNAL_LAYERS) end]

# port buffers
buffer_ports -inputs -outputs

# soft blockages above row B
# Global placement is kept out of the space above each link SRAM of the
# top, because a net from there to the band runs round the SRAM's end, far
# longer than estimated, and clock nets then skew their registers. The SRAM
# pin registers stand there already, and legalization and repair, which do
# not read soft blockages, may still use the space.
set soft_blockages {}
if {$level eq "top"} {
    set core_top [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        if {[string match u_link*.u_sram [$inst getName]]} {
            set box [$inst getBBox]
            set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $core_top]
            $blockage setSoft
            lappend soft_blockages $blockage
        }
    }
    if {[llength $soft_blockages] != 4} {
        error "expected four link SRAMs in row B, found [llength $soft_blockages]"
    }
}

# placement, pins between passes
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins_$level.tcl
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# SRAM pin registers released
# They are held for global placement only, so that repair can size them and
# legalization make room.
if {$level eq "top"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# soft blockages removed
foreach blockage $soft_blockages {
    odb::dbBlockage_destroy $blockage
}

# supplies of the new buffers
global_connect

write_db $out/6_global.odb
