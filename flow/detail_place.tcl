# Port buffers, electrical and setup repair, detailed placement

source flow/load.tcl
# The layout leaves the test inputs free, so that scan_en gets its buffer tree and shift paths are timed.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair before the tree, with ideal clocks, so that the placed timing shows the logic and not weak drivers
repair_timing -setup

detailed_placement

# Spares
# Clusters of spare gates and flops for later metal-only changes, each legalized into free sites
# near the logic that late fixes touch while every other cell stays where it is
if {$::env(SPARES)} {
    source eco/patch_common.tcl
    source eco/spares.tcl
}
optimize_mirroring
check_placement -verbose
report_design_area

write_db $::env(OUT).odb
write_def $::env(OUT).def
