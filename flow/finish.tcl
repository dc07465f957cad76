# Fill, final database, DEF and netlist, then extracted timing

source flow/setup.tcl
load_stage $build_dir/5_4_timing_eco.odb

# Fill
# Fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt $vt_all { lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement

# Views, written before extraction drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# The report reads the SPEF back for each corner, as sign-off does: timed on the session's own
# extraction, run 008 read +54.0 ps of setup where the SPEF and sign-off read -32.8 ps. With two
# corners loaded, the port delays count from the register nearest the mean at both, so port hold
# here can read a few ps better than sign-off's, which loads one corner at a time.
read_extracted_timing $build_dir/6_final.spef
report_stage 6_final
