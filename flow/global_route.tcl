# Global routing on M1 to M7 and repair on its parasitics

source flow/setup.tcl
load_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global route
# Capacity is held back for the detailed router where pins are reached: half of M2, which the
# cells' pins and rails crowd, and a quarter of M4, where the macros' pins lie. M5 to M7 carry the
# long buses and keep most of theirs. With a quarter held back on every layer, global routing
# spent half an hour in extra iterations against local overflow; with these, one minute (run 010).
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair on global-route parasitics
# The router's incremental mode can wrap an edge's usage below zero while hold repair reroutes
# (GRT-0228 or GRT-0229 with a usage of 65534 or 65535), which stops the stage. The Makefile then
# runs it again with GROUTE_INCREMENTAL=0, where the repairs time new nets on placement estimates
# and the block is routed afresh after them, twice, with a second setup repair between.
set incremental [expr {![info exists ::env(GROUTE_INCREMENTAL)] || $::env(GROUTE_INCREMENTAL)}]
if {$incremental} {
    global_route -start_incremental
}
repair_design
apply_dont_use 1
repair_timing -setup -repair_tns 100
apply_dont_use
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {$incremental} {
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
} else {
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion_repair.rpt

    # Setup was repaired on the first routes, so it is repaired once more on the new ones
    estimate_parasitics -global_routing
    apply_dont_use 1
    repair_timing -setup -repair_tns 100
    apply_dont_use
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
}
estimate_parasitics -global_routing
report_stage 5_2_repair
write_db $build_dir/5_1_global_route.odb
