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

# Nothing is placed above the top's row B. Global routing has no Metal4
# over an SRAM (flow/sram_routing.tcl) and Metal5 runs along the row, so a
# net from a cell above a link SRAM to the band runs round the SRAM's end.
# In run r34 the placer had put 134 registers besides the 174 SRAM pin
# registers there, with their logic; the clock tree's nets with sinks on
# both sides were routed 2 to 3 times their estimated length, and the
# registers behind them were clocked up to 0.53 ns later than the tree
# stage estimated, all others 0.12 to 0.46 ns earlier (run r36 record). Soft blockages over
# each link SRAM's width, from its top edge to the core's, keep global
# placement out; the SRAM pin registers are already at their sites
# (flow/sram_registers.tcl), and legalization and repair, which do not read
# soft blockages, may still use the space. The blockages are removed once
# the cells are placed.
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

foreach blockage $soft_blockages {
    odb::dbBlockage_destroy $blockage
}

# supplies of the new buffers
global_connect

write_db $out/6_global.odb
