# Netlist into the database, with scan flip-flops
set design $::env(DESIGN)
set out $::env(OUT)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/platform.tcl
read_verilog $out/synth.v
link_design $design
set block [ord::get_db_block]

# scan_replace runs before the power grid, because it crashes once the grid
# exists.
scan_replace

# scan enable connection
set scan_enable [$block findNet scan_en]
set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*"]
foreach cell $scan_cells {
    [[sta::sta_to_db_inst $cell] findITerm SCE] connect $scan_enable
}

# registers left without scan
set plain [get_cells -quiet -filter "ref_name =~ sg13g2_df* || ref_name =~ sg13g2_dl*"]
puts "scan flip-flops: [llength $scan_cells], other registers: [llength $plain]"
if {[llength $plain] > 0} {
    foreach cell $plain {
        puts "not replaced: [get_full_name $cell] ([get_property $cell ref_name])"
    }
    error "registers left without scan"
}

report_design_area
write_db $out/2_scan.odb
