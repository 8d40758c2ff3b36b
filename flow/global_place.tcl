# Global placement and scan stitching

source flow/load.tcl

# The layout leaves the test inputs free, so that scan_en gets its buffer tree and shift paths are timed.
unset_case_analysis [get_ports {scan_en test_mode}]

# Metal2 and Metal3 carry most pin access, so the placer and router see them as the fuller layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

source flow/scan_stitch.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
