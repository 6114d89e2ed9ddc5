# No Metal4 capacity over the SRAMs
# An SRAM's Metal4 is closed between its supply stripes, but the global
# router counts the tracks over the stripes as free and sends wires there
# that the detailed router can only lay as shorts.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
            -layer Metal4 -adjustment 1.0
    }
}
