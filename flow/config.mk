# DESIGN
export DESIGN_NAME     = vgu
export DESIGN_NICKNAME = vgu
export PLATFORM        = asap7

export VERILOG_FILES   = $(addprefix $(VGU_ROOT)/,$(VGU_RTL))
export SDC_FILE        = $(VGU_ROOT)/constraints/vgu_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# LVT first, so that flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

# CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Without the stock adder map and the generic ABC pass, datapaths at this size map faster.
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# FLOORPLAN
# Outline and SRAM array come from flow/outline.tcl and flow/macros.tcl.
-include $(VGU_BUILD)/outline.mk
export PLACE_SITE          = asap7sc7p5t
export FOOTPRINT_TCL       = $(VGU_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(VGU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VGU_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export VGU_SRAM_CHANNEL    = 12
export VGU_SRAM_ROW_GAP    = 4.32
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(VGU_ROOT)/flow/pdn.tcl
export MAX_ROUTING_LAYER   = M7
export VGU_FINAL_GROWTH    = 0.08
export VGU_TARGET_UTIL     = 0.46
export VGU_ASPECT          = 1.8
export VGU_TAP_SHARE       = 0.004
# Fixed at RTL freeze: the frozen base's synthesised cell area with its scan flops (um2), which gives
# the outline of the VGU plan (Outline) for this and the final revision.
export VGU_PLACE_GROWTH    = 0.0
export VGU_PLACED_CELL_AREA = 6910.5

# PLACEMENT
export PLACE_DENSITY            = 0.60
export POST_GLOBAL_PLACE_TCL    = $(VGU_ROOT)/flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL     = $(VGU_ROOT)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL    = $(VGU_ROOT)/flow/detail_place.tcl
export VGU_GRANT_MARGIN         = 120
export VGU_SCAN_CHAINS          = 16
export VGU_SCAN_PORT_BUFFER     = BUFx4f_ASAP7_75t_R
# Extracted over placement-estimated wire capacitance of the grant loop's nets in r10
export VGU_PLACE_WIRE_SCALE     = 1.22

# CLOCK TREE AND REPAIR
# Hold margins: 20 ps for functional paths after the tree, 5 ps for the scan inputs and for the
# repairs at global route.
export VGU_HOLD_MARGIN    = 20
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
export PRE_CTS_TCL        = $(VGU_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL       = $(VGU_ROOT)/flow/clock_repair.tcl
export VGU_FLOW_SDC       = $(VGU_ROOT)/constraints/vgu_flow.sdc
# Trunk and H-tree, 16 taps in four rows
export VGU_TRUNK_STAGES   = 3
export VGU_TRUNK_BUFFER   = BUFx16f_ASAP7_75t_SL
export VGU_TREE_BUFFER    = BUFx16f_ASAP7_75t_SL
export VGU_TAP_ROWS       = 4
export VGU_TAP_BUFFER     = BUFx16f_ASAP7_75t_SL
# Branches at the taps
export VGU_BRANCH_BUFFER  = BUFx12f_ASAP7_75t_SL
export VGU_BRANCH_REACH   = 0.3
export VGU_GATE_MIN       = 8
export VGU_LEAF_GROUP     = 64
# Dead band of the branch balance at the slow corner (ps), about one size step of a root buffer
export VGU_BALANCE_STEP   = 6
# A BUFx4f beside each SRAM clock pin puts the SRAMs about 25 to 35 ps ahead of the register median.
export VGU_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
# Timing is repaired in POST_CTS_TCL, once the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The builder makes only the local trees below the branches, whose nets clock_trunk.tcl adds with
# -clk_nets. Its own rule stays off them, since repair and global route have failed on it in this kit.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none -root_buf BUFx12f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(VGU_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(VGU_ROOT)/flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(VGU_ROOT)/flow/detail_route.tcl
# Fillers only: decap cells placed after routing can break spacing to the wires.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ECO
# Repair on the routed database with extracted parasitics, before the final stage. Hold is repaired
# to HOLD_SLACK_MARGIN.
export VGU_ECO_PORT_BUFFER        = BUFx2_ASAP7_75t_R
# The delay cell for hold endpoints that repair leaves below zero, used only where setup has this
# much slack (ps)
export VGU_ECO_HOLD_CELL          = HB1xp67_ASAP7_75t_R
export VGU_ECO_HOLD_CELL_SETUP    = 60
export VGU_ECO_ROUTE_ITERATIONS   = 15
# A net whose driver cannot be upsized further is split into groups of this many loads, each behind
# one such buffer.
export VGU_ECO_SPLIT_LOADS        = 32
export VGU_ECO_SPLIT_BUFFER       = BUFx12f_ASAP7_75t_L
# Rounds of repair and routing, each on the extracted parasitics of the round before. r13's first
# round repaired setup to 0 ps on estimates for the changed nets and read -19.6 ps once routed, and
# left a fanout-113 net of the fill at 331 ps of slew, so a round repairs setup to a margin, and
# the next one sees what the routing of the last made of it.
export VGU_ECO_ROUNDS             = 3
export VGU_ECO_SETUP_MARGIN       = 10

# FINISHING
export PRE_FINAL_REPORT_TCL  = $(VGU_ROOT)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(VGU_ROOT)/flow/final_timing.tcl

# CHECKS
export VGU_CHECK_UTIL_LOW  = 40
export VGU_CHECK_UTIL_HIGH = 46
# Grant loop setup slack at SS that the layout figures require (ps)
export VGU_LOOP_TARGET     = 120

# FINAL REVISION
# The final revision starts from the base's floorplan database: its die, rows, tracks and pins as a
# DEF, and its SRAM places. It has no grant loop reserve to keep for a later revision.
ifeq ($(VGU_REVISION),final)
export FLOORPLAN_DEF       = $(VGU_BUILD)/base_floorplan.def
export MACRO_PLACEMENT_TCL = $(VGU_ROOT)/flow/base_macros.tcl
export FOOTPRINT_TCL       =
export VGU_GRANT_MARGIN    = 0
export VGU_LOOP_TARGET     = 0
endif

# FINAL CLOCK TREE
# Local trees of BUFx6f in place of BUFx12f. In r16 the builder's 1,002 BUFx12f, a root for each
# branch and a leaf for every 20 registers, drew 5.7 of the tree's 8.0 mW, 3.5 mW of it inside the
# cells. The builder takes its root buffer for every level, so both are set. At the tree
# step BUFx6f cut the tree's power by 2.0 mW and kept the branch means of BUFx12f (301 to 326 ps at
# SS), where BUFx4 cut 2.6 mW but put them 11 ps later, 342 ps at the latest register. Signed off
# in r18, the tree drew 2.2 mW less.
ifeq ($(VGU_REVISION),final)
export VGU_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export VGU_LOCAL_ROOT_BUFFER = BUFx6f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none -root_buf $(VGU_LOCAL_ROOT_BUFFER) -tree_buf $(VGU_LEAF_BUFFER) \
  -sink_clustering_buffer $(VGU_LEAF_BUFFER) -buf_list {$(VGU_LEAF_BUFFER) $(VGU_LOCAL_ROOT_BUFFER)}
endif
