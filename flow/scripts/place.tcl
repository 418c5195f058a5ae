source flow/scripts/load.tcl
load_stage 2_4_pdn

# GLOBAL PLACEMENT
# Synthesis buffers go first, so the timing-driven placer sizes its own.
remove_buffers
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_place
