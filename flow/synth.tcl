# Synthesis: flat, full size, scan-ready flops

yosys -import
source flow/config.tcl
file mkdir $build_dir/reports

# Kit cells and macros seen by the RTL
foreach lib [concat [cell_libs SS {L R}] $macro_libs] {
    read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
# The stock adder map and the coarse ABC pass are left out: at this size they gave slower logic
# than mapping the generic gates once, for delay, below.
synth -flatten -top $design -noabc
opt_clean -purge

# Register names
# Every flop takes the name of the bit it drives, so equivalence can pair registers by name.
splitnets
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
opt_clean -purge

# Flops
set dont_use_args {}
foreach pattern $dont_use_synth { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Logic
setundef -zero
set liberty_args {}
foreach lib [cell_libs SS $vt_synth] { lappend liberty_args -liberty $lib }
abc -D $synth_delay {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib [concat $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macro_libs] { lappend stat_args -liberty $lib }
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
