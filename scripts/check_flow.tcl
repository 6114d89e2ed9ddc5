# Constraint, macro and supply check of a placed level
set design $::env(DESIGN)
set out $::env(OUT)
source flow/platform.tcl
read_db $out/8_placed.odb
set block [ord::get_db_block]
set failures 0

# constraint reading
if {$::env(CHECK_FREE)} {
    set flow_test_free 1
}
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set warnings [sta::redirect_string_end]
foreach line [split $warnings "\n"] {
    if {[regexp {not found|matched no|no matches} $line]} {
        puts "FAIL sdc: $line"
        incr failures
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
    puts "FAIL check_setup:\n$setup"
    incr failures
}

# macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
        puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
        incr failures
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "FAIL macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}

# standard cells legal
sta::redirect_string_begin
set legal [catch {check_placement -verbose} message]
set placement [sta::redirect_string_end]
if {$legal} {
    puts "FAIL check_placement: $message\n$placement"
    incr failures
}

# supply pins connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    sta::redirect_string_begin
    set broken [catch {check_power_grid -net $net} message]
    set grid_report [sta::redirect_string_end]
    if {$broken || [regexp -nocase {unconnected|not connected} $grid_report]} {
        puts "FAIL power grid $net: $message\n$grid_report"
        incr failures
    }
}

puts "check_flow $design [file tail $::env(CHECK_SDC)] free=$::env(CHECK_FREE): $failures failures, [llength $macros] macros"
if {$failures > 0} {
    exit 1
}
