# Netlist into the database, every flip-flop replaced by its scan version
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

# The kit's scan_replace crashes once the power grid exists, so it runs here.
scan_replace

# scan enable to every scan flip-flop
set scan_enable [$block findNet scan_en]
set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*"]
foreach cell $scan_cells {
    [[sta::sta_to_db_inst $cell] findITerm SCE] connect $scan_enable
}

# every register must now be a scan flip-flop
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
