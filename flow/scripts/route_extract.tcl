source flow/scripts/corners.tcl
load_built_stage 5_route {SS}

# EXTRACTION
# A session of its own: extraction drops the router's patches from the database in memory, and the ECO's
# detailed route then met 2.4 million markers in its first pass (run E1).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
