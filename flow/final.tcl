# Metal fill, then the final database and its files
set out $::env(OUT)
set design $::env(DESIGN)
source flow/platform.tcl
# routed database or ECO
set final_input 11_route.odb
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
    set final_input $::env(FINAL_INPUT)
}
read_db $out/$final_input
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# metal fill
set fill_rules $platform/fill.json
if {[info exists ::env(FILL_LAYERS)] && $::env(FILL_LAYERS) ne ""} {
    set fill_rules $out/fill.json
    exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
keep = sys.argv[3].split()
missing = [layer for layer in keep if layer not in rules["layers"]]
if missing:
    sys.exit("FILL_LAYERS names layers without fill rules: " + " ".join(missing))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in keep}
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $platform/fill.json $fill_rules $::env(FILL_LAYERS)
}
density_fill -rules $fill_rules

# fill off the tiles
# A tile brings its own fill, and its abstract leaves Metal5 and the top
# metals open, so the top's fill over a tile would meet the tile's and break
# the kit's fill rules. The top's fill is taken off the tiles' outlines.
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
        lappend blocks [$inst getBBox]
    }
}
if {[llength $blocks] > 0} {
    set removed 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        foreach box $blocks {
            if {[$rect xMax] > [$box xMin] && [$rect xMin] < [$box xMax] &&
                [$rect yMax] > [$box yMin] && [$rect yMin] < [$box yMax]} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    puts "fill shapes taken off hardened blocks: $removed"
}

# database, DEF and netlist
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# GDS merge
# KLayout finds the LEF files relative to the DEF's folder, so its
# technology file is written for that folder.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt \
    --output $out/klayout.lyt \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS) \
    --reference-dir $out \
    --map-files $platform/sg13g2.map
set gds_files [list $platform/gds/sg13g2_stdcell.gds {*}$::env(MACRO_GDS)]
# The SRAM LEF files also describe the macros' bit-cell kits, which no
# instance uses and the GDS does not hold. The merge reports each of them
# as an error, and those errors alone are let pass.
file delete $out/final.gds
set status [catch {exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$out/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$out/final.gds \
    -rd tech_file=$out/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} merge_log]
puts $merge_log
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
foreach line [split $merge_log "\n"] {
    if {![string match {*ERROR*} $line]} {
        continue
    }
    if {[regexp {LEF Cell '([^']+)' has no matching GDS/OAS cell} $line -> cell] && ![dict exists $used $cell]} {
        continue
    }
    error "GDS merge: $line"
}
if {$status && ![file exists $out/final.gds]} {
    error "GDS merge failed"
}

# corner parasitics
# The platform's rules hold one nominal corner, so final.spef is nominal and
# each corner's file scales its capacitance as sign-off does. The final
# report and the level's timing views read the corner files.
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
source flow/spef_corner.tcl
foreach corner {slow typ fast} {
    spef_corner $out/final.spef $out/final_$corner.spef $corner
}

# timing on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
}
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
group_path -name reg2reg -from [all_registers] -to [all_registers]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area > $reports/12_area.rpt
report_worst_slack -max -digits 3 > $reports/12_timing.rpt
report_tns -digits 3 >> $reports/12_timing.rpt
report_worst_slack -min -digits 3 >> $reports/12_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/12_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $reports/12_timing.rpt
source flow/clock_report.tcl
report_register_clock $reports/12_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.rpt

# routed picture
set die [$block getDieArea]
set full_width [expr {min(3000, round([ord::dbu_to_microns [$die dx]]))}]
save_image -width $full_width $out/final_full.png
set width [expr {round(sqrt(120000.0 * [$die dx] / [$die dy]))}]
exec convert $out/final_full.png -resize ${width}x -colors 32 $out/final.png
file delete $out/final_full.png
