# Layout settings of scsi_engine, by stage of the flow

# Kit
# The flow's platform copy of the kit comes first, as sign-off reads it; the kit's own folders give the rest.
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS        := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
kit_file       = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_REF)/$(3)/$(1)/$(2))
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS    := $(foreach macro,$(MACROS),$(call kit_file,lef,$(macro).lef,sg13g2_sram))
SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(call kit_file,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
RC_SETTINGS   := $(PLATFORM_DIR)/setRC.tcl
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS RC_SETTINGS

# Constraints
SDC_FILE      := constraints/scsi_engine.sdc
export SDC_FILE

# Floorplan
export UTILIZATION       := 0.53
export ASPECT_RATIO      := 1.4
export CORE_MARGIN       := 10
export COLUMN_INSET      := 20
export BACK_TO_BACK      := 10
export CHANNEL_1         := 120
export CHANNEL_2         := 90
export NORTH_BAND        := 205
export SPINE_HALO        := 20
export PIN_SIDE_HALO     := 4

# Power grid
export STRAP_M5_WIDTH    := 4.0
export STRAP_M5_PITCH    := 20.0
export STRAP_TM1_WIDTH   := 6.0
export STRAP_TM1_PITCH   := 60.0

# Scan
export SCAN_FLOP         := sg13g2_sdfrbpq_1
export SCAN_CORE_CHAINS  := 7

# Placement
export PLACE_DENSITY     := 0.60
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
