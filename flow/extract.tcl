# Parasitics of a routed database for the routed ECO, one file a corner:
# EXTRACT_INPUT names the database (11_route, the default, or 12_eco for a
# second round), and the files are <name>.spef and <name>_<corner>.spef.
# Extraction runs in a session of its own: in the ECO's session it left
# wires that the detailed router refused as non-orthogonal (DRT-1010).
set out $::env(OUT)
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "11_route"}]
source flow/platform.tcl
read_db $out/$input.odb

# cut resistances (flow/platform.tcl)
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$input.spef

# Each corner's file scales the capacitance unit as sign-off does
# (corner_capacitance_scale, flow/platform.tcl).
source flow/spef_corner.tcl
foreach corner $corners {
    spef_corner $out/$input.spef $out/${input}_$corner.spef $corner
}
