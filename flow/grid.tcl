# Power grid: Metal1 rails, Metal5 straps east-west over the macros, TopMetal1 straps north-south as the block's supply pins

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails run parallel to Metal5, so they are fed by via stacks from every TopMetal1 strap that crosses them.
# A Metal5 strap over the rows would block the stacks of the rails beside it, so Metal5 stays over the macros
# and the bands, spine and channels keep their Metal5 tracks for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins
# VDD!, VDDARRAY! and VSS! run north-south on Metal4, crossed by east-west Metal5 straps that TopMetal1 feeds.
# The grid keeps its own narrow halo, since the placement halos would also bar the via stacks of the rails nearby.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
    -offset [expr {$::env(STRAP_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUT).odb
write_def $::env(OUT).def
