# Database, slow-corner libraries, constraints and wire values of a layout stage

read_db $::env(IN)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
