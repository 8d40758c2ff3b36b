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
FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(MACROS),$(call kit_file,lib,$(macro)_fast_1p32V_m55C.lib,sg13g2_sram))
RC_SETTINGS   := $(PLATFORM_DIR)/setRC.tcl
RC_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
# Extracted wire capacitance of each corner over the rules' nominal, as the sign-off times them (flow/wire_rc.tcl)
WIRE_CAP_SCALE := slow=1.12 typ=1.00 fast=0.88
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS     := $(foreach macro,$(MACROS),$(call kit_file,gds,$(macro).gds,sg13g2_sram))
LAYER_MAP     := $(PLATFORM_DIR)/sg13g2.lyt
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_SETTINGS RC_RULES WIRE_CAP_SCALE CELL_GDS MACRO_GDS LAYER_MAP

# Constraints
SDC_FILE      := constraints/scsi_engine.sdc
export SDC_FILE

# Floorplan
export UTILIZATION       := 0.53
export ASPECT_RATIO      := 1.4
export CORE_MARGIN       := 10
# Outline fixed at RTL freeze (0918983) from the frozen netlist's area at 53%: a core of 411 rows of
# 4546 sites, 2182.08 by 1553.58 um, in a die of 2202.08 by 1573.58 um. The floorplan reports the
# outline that the current netlist's area would give beside it.
export CORE_ROWS         := 411
export CORE_SITES        := 4546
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

# Clock tree
# The SRAM clock pins run ahead of the registers by this much at the slow corner.
export SRAM_CLOCK_ADVANCE     := 0.7
# The tree is built on placement estimates, with which the registers read about 0.1 ns later
# than after routing while the SRAM branch stays within 0.02 ns, so the branch aims that much
# earlier.
export SRAM_ADVANCE_ESTIMATE  := 0.1
export SRAM_ADVANCE_TOLERANCE := 0.05
export SRAM_BRANCH_GUESS      := 0.6
export SRAM_TAP_REACH         := 1500
export SRAM_LEAF_BUFFER       := sg13g2_buf_4
export SRAM_TRUNK_BUFFER      := sg13g2_buf_16
export SRAM_DELAY_BUFFER      := sg13g2_buf_2
export SRAM_TAP_BUFFER        := sg13g2_buf_8
export CTS_CLUSTER_SIZE       := 8
export CTS_MAX_SKEW           := 0.1
# Trunk of core_clk, from the pin down the block's centre line to the hub that the tree is built from
# The hub stands CLOCK_TRUNK_LENGTH um below the pin. Of the hubs tried on routed bases, 473, 573
# and 673 um down, the sign-off read 262, 219 and 250 ps of skew and 1.631, 1.655 and 1.645 ns of
# insertion delay; 573 um is the one within release 1.3's 240 ps.
export CLOCK_TRUNK_BUFFER     := sg13g2_buf_16
export CLOCK_TRUNK_LENGTH     := 573

# Repair after the tree
# Hold into the SRAMs needs a margin, and the rest gets it too. Setup is repaired with 0.3 ns in
# hand, because the estimates see neither the fill nor the sign-off's 1.12 times the wire
# capacitance, which cost the base of release 1.1 between 0.18 and 0.33 ns.
export SETUP_MARGIN      := 0.3
export ROUTED_SETUP_MARGIN := 0.4
export HOLD_MARGIN       := 0.1

# Routing
export FILL_CELLS        := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ANTENNA_CELL      := sg13g2_antennanp
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# Fill, the last stage of each database (flow/fill.tcl, and Activ in flow/stream_gds.py)
# Metal fill keeps FILL_SPACE from every other shape of its layer and FILL_CLOCK_SPACE from clock
# wires and SRAM pins, in um; the rules give the shapes' sizes and their distance to the outline.
export FILL_RULES        := flow/fill_rules.json
export FILL_SPACE        := 0.5
export FILL_CLOCK_SPACE  := 1.5

# Critical nets
# The stage times the routed wires without fill at the ECO's period, slow corner, since the ECO
# round fills with this stage too and the tighter period marks the nets that bind in either
# database. A net is critical when its driver lies on a setup path with less than
# FILL_CRITICAL_SLACK, in ns, and the fill keeps FILL_CRITICAL_SPACE, in um, from its wires on their
# own layer and the layers above and below (TopMetal1 keeps its rules' 3.5 um).
# A path whose nets get no keep-out bears the whole cost of the fill. In the fill cost record the
# framer's long Metal5 nets over Metal4 fill (net11904: 1,279 um of Metal5 and 496 um of Metal4,
# 230 to 259 fF) made their data arrive 0.33 to 0.39 ns later, so a net can cost its path 0.33 ns.
# The ECO round aims at 0.1 ns at the slow corner, and on release 1.2's base the flow's slack
# without fill read up to 0.12 ns above the sign-off's. A path therefore needs keep-outs below
# 0.33 + 0.1 + 0.12 = 0.55 ns, taken as 0.6 ns, which marks 2,258 nets and 149 mm of wire in
# that base.
# Most of the cost is the fill right over and under those wires. Metal2 to Metal5 lie 0.55 um
# apart, and fill set back by about twice that from the wire's edge sees little of its fringe
# field, so 1.0 um serves above, below and beside.
export FILL_TIMING_PERIOD = $(ECO_PERIOD)
export FILL_CRITICAL_SLACK := 0.6
export FILL_CRITICAL_SPACE := 1.0

# Spares, placed after detailed placement when SPARES is 1 (eco/spares.tcl)
# Per cluster: the gates that the synthesized cones use most (a22oi, o21ai, nand2, nor2, inv, xnor2,
# a21oi), a mux and an xor for next-state selects and counters, a buffer of drive 2, and two flops
# with reset. Clusters follow the registers of the units that late fixes touch, in each channel, the
# south-edge port registers included; the queue manager, which spans the channel's height, gets five.
export SPARE_PREFIX     := spare_
export SPARE_MIX        := sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 \
                           sg13g2_o21ai_1:2 sg13g2_a22oi_1:1 sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_xnor2_1:1 \
                           sg13g2_dfrbpq_1:2
export SPARE_GROUPS     := u_channel*.u_data_path.u_iu_deframer.*:3 u_channel*.u_data_path.u_fifo_control.*:2 \
                           u_channel*.u_queue_manager.*:5 u_channel*.u_data_path.u_xcvr_port.*:2
export SPARE_TIE_FANOUT := 8
export SPARE_WINDOW     := 50
export SPARE_TIE_LOW    := sg13g2_tielo L_LO
