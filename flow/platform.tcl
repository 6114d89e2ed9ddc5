# Liberty by corner, read by every OpenROAD stage
set platform $::env(PLATFORM_DIR)

# The flow repairs at the slow and fast corners together. A view session
# names its single corner in VIEW_CORNER.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/[dict get $cell_libs $corner]
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

