# Damodar-IQA flow settings
#
# Read by OpenROAD-flow-scripts through the top-level Makefile, which sets
# IQA_ROOT, IQA_RTL, IQA_INCLUDE, IQA_PLATFORM and IQA_WORK.

export DESIGN_NAME     = iqa
export DESIGN_NICKNAME = iqa
export PLATFORM        = asap7
export PLATFORM_DIR    = $(IQA_PLATFORM)

# Macros
IQA_MACROS = fakeram7_2048x39 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(IQA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IQA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
export VERILOG_FILES        = $(IQA_RTL)
export VERILOG_INCLUDE_DIRS = $(IQA_INCLUDE)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(IQA_ROOT)/constraints/iqa_flow.sdc
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE      :=
# Keep the RTL's state encodings. Recoded, the state registers of the bridge
# and the FFT scheduler have no partner in the RTL comparison, which failed
# 881 registers that way and none with the encodings kept.
export SYNTH_ARGS           = -noabc -nofsm
export SYNTH_HIERARCHICAL   = 0
export SYNTH_CANONICALIZE_TCL = $(IQA_ROOT)/flow/synth_canonicalize.tcl

# The SDC is procedural, so the flow finds no clock period in it and ABC would
# map with no delay target; give it 700 ps. The flow's area script
# (ABC_AREA = 1) gave faster adders on one-unit synthesis but 156,629 cells,
# over the 150,000 that the size check allows.
export ABC_CLOCK_PERIOD_IN_PS = 700

# Leave timing repair to placement: the floorplan-stage repair spent over ten
# minutes on 128,000 cells without moving the worst slack
export REMOVE_ABC_BUFFERS   = 1

# The stock metric reports after each stage stalled for over ten minutes after
# detailed placement; make timing-report gives the figures instead
export SKIP_REPORT_METRICS  = 1

# Timing corners
# Wire RC for the estimates: the platform's at the slow corner, values fitted
# to the extraction at the fast corner (run 13)
export LAYER_PARASITICS_FILE = $(IQA_ROOT)/flow/layer_rc.tcl
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
-include $(IQA_WORK)/floorplan/floorplan.mk
export IQA_FLOORPLAN_TCL  = $(IQA_WORK)/floorplan/floorplan.tcl
export FOOTPRINT_TCL      = $(IQA_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export TAPCELL_TCL        = $(IQA_ROOT)/flow/tapcell.tcl
export PDN_TCL            = $(IQA_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(IQA_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(IQA_ROOT)/flow/detail_place_post.tcl
export IQA_PLACE_REPAIR_MOVES = 1200
export IQA_SCAN_CHAINS       = 20
export IQA_SCAN_MAX_LENGTH   = 800

# Clock tree
export PRE_CTS_TCL = $(IQA_ROOT)/flow/pre_cts.tcl
# The stock arguments, with the tree's branch points placed where the H-tree
# puts them rather than moved off the SRAM columns: moved, they drove their
# leaves across the columns (run 14: 133 ps from clkbuf_6_23_0 to its leaves'
# outputs). On run 14's placed database this took clk_core's late insertion
# from 378.7-498.6 to 378.1-476.0 ps, the setup paths over the skew target from
# 574 to 216 of 2,000, and setup before repair from -61.3 to -29.7 ps
# (placement estimate at SS before repair, recorded in runs/r15_clean_build.rst);
# the legalizer moved the buffers that landed on an SRAM by at most 21.3 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
# The clock buffer that each SRAM's clock pin gets of its own
export IQA_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Timing repair
# Setup is repaired to 10 ps over the placement and global-route estimates,
# which read 17 ps better than extraction on run 12's worst path (run 13);
# the ECO then repairs what extraction shows by sizing alone
export SETUP_SLACK_MARGIN     = 10

# Work on the worst 30% of the failing endpoints: a full pass over 140,000
# cells did not end in 40 minutes
export TNS_END_PERCENT        = 30
# Before repair, 7,500 scan hops met hold by less than 20 ps, and a 20 ps
# margin buried them in 11,000 hold buffers
export HOLD_SLACK_MARGIN      = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(IQA_ROOT)/flow/post_cts.tcl
export IQA_SDC                = $(IQA_ROOT)/constraints/iqa_flow.sdc

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(IQA_ROOT)/flow/global_route_pre.tcl

# ECO on the routed database (flow/eco.tcl)
# Hold margin in ps over the extracted timing at the slow and fast corners
export IQA_ECO_HOLD_MARGIN         = 4
# Hold uncertainty in ps at the SRAM clock pins during the ECO's hold repair:
# the clocks' 8 ps and 12 ps for run 15's gap at these pins (flow/eco.tcl)
export IQA_ECO_SRAM_HOLD_UNCERTAINTY = 20
# Setup margin in ps for the ECO's sizing repair
export IQA_ECO_SETUP_MARGIN        = 5
# A clock pin slower than this at the slow corner (ps) is reported. Sign-off's
# clock slew limit of 60 ps holds at TT, where run 09 read 60.7 ps on a pin
# that run 08's database put at 52.3 ps at the slow corner.
export IQA_ECO_CLOCK_SLEW          = 45
# A buffer whose net breaks the slew limit is cloned so that each copy drives at most this many loads
export IQA_ECO_LOADS_PER_DRIVER    = 40
# Nets of cells this close to a new or resized cell are routed again (um)
export IQA_ECO_NEIGHBOUR_UM        = 1.0
# After a pin without access point, the nets of cells this close to it lose
# their wires (um) and detailed routing runs again (ECO_ROUTE_TRIES in the Makefile)
export IQA_ECO_STUCK_UM            = 2.0
