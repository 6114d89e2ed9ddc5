# Liberty by corner and shared procs, read by every OpenROAD stage
set platform $::env(PLATFORM_DIR)

# analysis corners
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


# corner capacitance
# Sign-off times the slow and fast corners on one nominal extraction with
# the capacitance scaled by these factors (its timing help puts the IHP
# corners about 11% from nominal), and the flow's estimates and corner
# parasitics take the same.
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# cut resistances (ohm)
# The technology LEF leaves Via3 and TopVia1 out, and without them every
# Via3 counted as a short. They take 20 and 4 ohms as sign-off's extraction
# does, ten times the kit's LibreLane values like the other cuts. The
# platform's estimates take a tenth of each.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Driver pin of a net, or "" where it has none
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Register clock pins that have one clock, clock gates left out, as a list
# of pin and clock name pairs in get_pins order
proc register_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 ||
            [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend pins $pin [get_full_name $clocks]
    }
    return $pins
}

# functional-mode setup repair
# Where REPAIR_FUNCTIONAL_SETUP is 1, test_mode and scan_en are held low
# for setup repair, as sign-off times the functional mode, and left free for
# hold repair so that the shift paths get hold repair too. Free, they gave
# the worst setup paths, which only the slow shift mode uses.
proc functional_setup_begin {} {
    if {[info exists ::env(REPAIR_FUNCTIONAL_SETUP)] && $::env(REPAIR_FUNCTIONAL_SETUP) eq "1"} {
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
}
proc functional_setup_end {} {
    if {[info exists ::env(REPAIR_FUNCTIONAL_SETUP)] && $::env(REPAIR_FUNCTIONAL_SETUP) eq "1"} {
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
}

# antenna pass
# The pass runs in an openroad session of its own. Where ANTENNA_BOUND is
# set (s), the session is stopped there and the stage fails, so that a
# stalled router shows as such. The bound stays in the stage's process
# group, so that the stage's own bound also stops the pass.
proc run_antenna_pass {log script} {
    set command [list openroad -no_init -exit -threads $::env(THREADS) -log $log $script]
    if {[info exists ::env(ANTENNA_BOUND)] && $::env(ANTENNA_BOUND) ne ""} {
        set command [list timeout --foreground -k 60 $::env(ANTENNA_BOUND) {*}$command]
    }
    set start [clock seconds]
    if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            set message "stopped at its time bound of $::env(ANTENNA_BOUND) s"
        }
        puts stderr "antenna pass FAILED, see $log: $message"
        exit 1
    }
    puts "antenna pass time: [expr {[clock seconds] - $start}] s"
}
