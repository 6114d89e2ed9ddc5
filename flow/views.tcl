# Abstract and timing views of a routed level
set out $::env(OUT)
set design $::env(DESIGN)
file mkdir $out/views

# abstract view
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $out/final.odb
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef

    # The power pins' layer carries nothing else, so the writer's
    # obstruction over the whole layer is dropped, since it would cover the
    # pins where the next level's straps land.
    set block [ord::get_db_block]
    set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
    set power_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set handle [open $out/views/$design.lef]
    set lef [read $handle]
    close $handle
    regsub "\n    LAYER $power_layer ;\n(     RECT \[^\n\]*\n)+" $lef "\n" lef
    set handle [open $out/views/$design.lef w]
    puts -nonewline $handle $lef
    close $handle
    exit
}

# timing view by corner
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the next level.
set corner $::env(VIEW_CORNER)
source flow/platform.tcl
read_db $out/final.odb

# The test controls stay free, so that the model keeps the scan arcs, and
# the inputs have no driving cell, whose delay would go into every arc.
set flow_test_free 1
set views_without_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# the corner's parasitics
read_spef $out/final_$corner.spef
set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# clock-tree arcs, without the derates as the writer measures
source flow/clock_tree_arcs.tcl
unset_timing_derate
set handle [open $view]
set liberty [read $handle]
close $handle
set handle [open $view w]
puts -nonewline $handle [rewrite_clock_tree_arcs $liberty]
close $handle
