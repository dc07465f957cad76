# Global routing on M1 to M7 and repair on its parasitics

source flow/setup.tcl
load_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global route
# A quarter of every layer is held back for the detailed router's vias and pin access.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
puts "global route: started [clock format [clock seconds] -format %T]"
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair on global-route parasitics
puts "repair: started [clock format [clock seconds] -format %T]"
global_route -start_incremental
repair_design
apply_dont_use 1
repair_timing -setup -repair_tns 100
apply_dont_use
repair_timing -hold -hold_margin $hold_margin
# Setup and hold buffering can leave long scan and data wires over the 320 ps slew limit
# (seven nets in run 007), so the slew repair runs once more on the final netlist.
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing

# Slew on the rerouted wires
# The write data trees cross the die, and in run 007 their buffers still saw up to 422 ps once
# the repaired nets were rerouted, so slew is repaired once more on the new routes.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_slew.rpt
estimate_parasitics -global_routing
puts "repair: done [clock format [clock seconds] -format %T]"
report_stage 5_2_repair
write_db $build_dir/5_1_global_route.odb
