# Wire parasitics of the estimates, by corner

# platform layer values
set rc_layers [dict create]
set rc_wires [dict create]
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
        dict set rc_layers $layer [list $r $c]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
        dict set rc_wires $kind [list $r $c]
    }
}
close $handle
if {[dict size $rc_layers] != 5 || [dict size $rc_wires] != 2} {
    error "rc.tcl: expected five layers and two wire kinds in $platform/setRC.tcl, read [dict keys $rc_layers] and [dict keys $rc_wires]"
}

# layer capacitance override
# LAYER_CAP (pairs of layer and pF/um) replaces a layer's nominal
# capacitance, because the platform's values are about half the extracted
# ones on the top's long clock wires.
if {[info exists ::env(LAYER_CAP)] && $::env(LAYER_CAP) ne ""} {
    foreach {layer capacitance} $::env(LAYER_CAP) {
        if {![dict exists $rc_layers $layer]} {
            error "rc.tcl: LAYER_CAP names $layer, which the platform's script does not set"
        }
        dict set rc_layers $layer [list [lindex [dict get $rc_layers $layer] 0] $capacitance]
    }
}

# values by corner
foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    dict for {layer rc} $rc_layers {
        lassign $rc r c
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    dict for {kind rc} $rc_wires {
        lassign $rc r c
        set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
    }
    dict for {via ohms} $cut_ohms {
        if {$via eq "Cont"} {
            continue
        }
        set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
}

# Clock routing layers
# Where CLOCK_LAYERS is set, clock nets route on those layers and are
# estimated with the upper one at each corner's values. Set without a
# corner, the clock wire takes the technology file's values, which put the
# top's tile clock pins far earlier than the routed wires do.
proc clock_layers {} {
    if {$::env(CLOCK_LAYERS) ne ""} {
        lassign $::env(CLOCK_LAYERS) clock_low clock_high
        set_routing_layers -clock $clock_low-$clock_high
        foreach corner $::corners {
            set_wire_rc -corner $corner -clock -layer $clock_high
        }
    }
}
