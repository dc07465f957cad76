# Parasitics of the repaired routed database, for the threshold-swap ECO
# A session of its own, since extraction rewrites the wires that it reads.

source flow/setup.tcl
load_stage $build_dir/5_3_route_repair.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_route_repair.spef
