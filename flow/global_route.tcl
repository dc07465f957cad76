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
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair on global-route parasitics
global_route -start_incremental
repair_design
apply_dont_use 1
repair_timing -setup -repair_tns 100
apply_dont_use
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_2_repair
write_db $build_dir/5_1_global_route.odb
