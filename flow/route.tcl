# Detailed routing on M1 to M7, on the global route's guides

source flow/setup.tcl
load_stage $build_dir/5_1_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Detailed route
# The layers come from set_routing_layers above.
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
write_db $build_dir/5_route.odb
