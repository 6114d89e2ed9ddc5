# Parasitics of a routed database for the routed ECO, one file a corner
set out $::env(OUT)
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "11_route"}]
source flow/platform.tcl
read_db $out/$input.odb

# nominal extraction
# It runs in a session of its own, because in the ECO's session it left
# wires that the detailed router refused as non-orthogonal (DRT-1010).
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$input.spef

# corner files
source flow/spef_corner.tcl
foreach corner $corners {
    spef_corner $out/$input.spef $out/${input}_$corner.spef $corner
}
