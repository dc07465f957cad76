# Parasitics of the routed database, for the repair on it
# Extraction runs in a session of its own because it rewrites the wires that it reads (it drops
# the router's patches); the repair session reads only the SPEF. Nets are renamed first, as in the
# repair session, so that every SPEF name finds its net.

source flow/setup.tcl
source flow/net_names.tcl
load_stage $build_dir/5_route.odb
rename_nets_apart [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
