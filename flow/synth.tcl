# Yosys synthesis (yosys -c)
yosys -import
set design $env(DESIGN)
set out $env(OUT)
set period_ps $env(SYNTH_PERIOD_PS)

# Liberty files
set std_lib $env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $std_lib
foreach lib $env(MACRO_LIBS) {
    read_liberty -lib $lib
}

# cells kept out of mapping
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
              sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*} {
    lappend dont_use -dont_use $cell
}

# RTL elaboration
# Slang flattens on reading unless told to keep the hierarchy, which the
# tile's datapath modules need.
set slang_args [list --top $design --threads $env(THREADS)]
foreach module $env(BLACKBOX) {
    lappend slang_args --blackboxed-module $module
}
if {$env(KEEP_MODULES) ne ""} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$env(RTL_FILES)
hierarchy -check -top $design

# black box parameters
# The parameters come off each black box instance, because the netlist
# readers downstream take none on a hardened block.
foreach module $env(BLACKBOX) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $parameter t:$module
    }
}

# datapath modules kept whole
if {$env(KEEP_MODULES) ne ""} {
    setattr -mod -set keep_hierarchy 1 {*}$env(KEEP_MODULES)
}

# generic synthesis
# The generic ABC pass of synth is left out (-noabc), because it rebuilds
# the Brent-Kung carry trees as ripple chains for area. Arrays of registers
# are mapped to flip-flops before the memory passes and every flip-flop is
# split to single bits and kept, so that no register is merged or widened.
# The keep attribute comes off once the registers are library cells, which
# Yosys does not merge, so that unloaded registers are still removed.
# State machines keep the RTL's encoding (-nofsm), because a state register
# recoded one-hot never left the all-zero power-on state through its reset.
synth -top $design -flatten -noabc -nofsm -run begin:coarse {*}$env(SYNTH_ARGS)
yosys proc
memory_collect
memory_map
simplemap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*
synth -top $design -flatten -noabc -nofsm -run coarse: {*}$env(SYNTH_ARGS)
yosys rename -wire
opt -purge

# register mapping
dfflibmap -liberty $std_lib {*}$dont_use
setattr -unset keep
opt -purge
setundef -zero

# logic mapping
# ABC maps to the clock period without buffers, which repair_design adds
# once the cells are placed.
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
# Yosys hands -D to a script of our own only where the script names {D}.
abc -liberty $std_lib {*}$dont_use -constr $constraint_file -D $period_ps \
    -script "+strash;dch;map {D} -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# reports and netlist
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat -liberty $std_lib {*}[concat {*}[lmap lib $env(MACRO_LIBS) {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
