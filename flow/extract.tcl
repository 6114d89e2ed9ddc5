# Parasitics of the routed database for the routed ECO, one file a corner.
# Extraction runs in a session of its own: in the ECO's session it left
# wires that the detailed router refused as non-orthogonal (DRT-1010).
set out $::env(OUT)
source flow/platform.tcl
read_db $out/11_route.odb

# cut resistances (flow/platform.tcl)
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_route.spef

# Each corner's file scales the capacitance unit as sign-off does
# (corner_capacitance_scale, flow/platform.tcl).
source flow/spef_corner.tcl
foreach corner $corners {
    spef_corner $out/11_route.spef $out/11_route_$corner.spef $corner
}
