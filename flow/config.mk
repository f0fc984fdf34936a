# design
export DESIGN_NAME = jtx
export PLATFORM = asap7
export FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries: LVT first, so it gives the flops, taps, fill and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints: the flow's own mode, with scan_en and test_mode free
export JTX_SDC = $(PROJECT_DIR)/constraints/jtx.sdc
export JTX_SDC_MODE = flow

# floorplan
# The outline is the one that 52% utilization gave jtx in release 1.1. Both
# grades keep it, so that jtx_1g2 drops into the same slot and the spare
# cells leave the die and every pin where release 1.2 had them.
export DIE_AREA = 0 0 243.765 162.518
export CORE_AREA = 1.620 1.080 242.136 161.190
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_revision.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# release 1.4 and earlier: MESH_PITCH 7.2, MESH_SHIFT -0.6, SRAM_GRID_HALO 2.0
export MESH_PITCH = 5.76
export MESH_SHIFT = 0
export SRAM_GRID_HALO = 1.0
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export REGISTER_COPY_LIMIT = 24
# The angle snapshots stay single while within the limit: sign-off's rtl check
# did not pair the one copy that jtx_1g2's base-B layout had (of site 0's
# snapshot bit 21, 21 loads), and then failed 3,514 registers downstream of it
# (run b4-g-rtl); the same layout with that copy taken out passed (run
# exp-g-uncopy). The routed netlist with the copy was proved equal to the RTL
# from reset by the equivalence check (make equiv-final).
export REGISTER_COPY_SINGLE = u_phasor.g_site*.snapshot*
export DONT_BUFFER_PORTS = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Stronger channel clock buffers (cts_post.tcl) in jtx only. Its pass-through
# port registers in the channels came 57 ps after the mean without them (run
# rec16-jtx), over the window of 50 ps, and 44.9 ps with them (s2-jtx).
# jtx_1g2's were 29.3 ps off without them (rec16-jtx_1g2), inside its window
# of 41.65 ps, and with them its weight-port inputs missed setup by 3.0 ps
# (s2-jtx_1g2).
export CHANNEL_CLOCK_STRENGTHEN = $(if $(filter jtx,$(JTX_GRADE)),1,0)
export HOLD_SLACK_MARGIN = 15
# Repair keeps 10 ps of setup in hand, because the router's timing read up to
# 1.6 ps better than sign-off's on jtx_1g2's pass-through inputs, whose hold
# buffers leave the least room.
export SETUP_SLACK_MARGIN = 10
export MIN_CLK_ROUTING_LAYER = M4

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
