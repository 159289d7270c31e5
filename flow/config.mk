# Controller layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = lpddr6_mc
export PLATFORM = asap7
export OUTLINE ?= main
export WORK_HOME = $(PROJECT_DIR)/build/layout/$(OUTLINE)
export NUM_CORES = 4

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/lpddr6_mc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lpddr6_mc.sdc

# Libraries
# LVT first, so that taps, ties, fill and hold buffers are LVT. RVT is read only because the constraints drive
# the inputs from an RVT buffer, and no step may place it.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
MACROS = fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns its own list after this file is read, so the addition needs override. DFFHQx4 has no
# scan twin, and every flop must be swappable for scan. SDFH stays free so that repairs can size scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Outline in um. The main die and core were sized for 50% starting utilization of the frozen netlist, as the
# plan derives them. The short outline takes whole rows off the north edge, at least 6% of the main die's
# height, and its starting utilization must stay at or under 56%.
export MAIN_DIE_AREA = 0 0 367.956 77.490
export MAIN_CORE_AREA = 1.080 2.160 366.876 75.330
export SHORT_REMOVED_SHARE = 0.06
export MAX_START_UTILIZATION = $(if $(filter short,$(OUTLINE)),56,50.5)

# Floorplan: outline, scan flops, macros, taps, grid and pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/before_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Pack the placement densely, since the scheduler loop's wire length sets its slack. Of 0.55 to 0.75 on the
# first netlist, 0.70 gave the best slack after global placement. On the current one, 0.60 halved the short
# outline's overflow but cost it 60 ps, and the strap pitch did more for routing at no cost in slack.
export PLACE_DENSITY = 0.70
# Stitch the scan chains by location, then check the placed design
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing. Each stage keeps its settings in a file of its own, so that a change
# there restarts the flow at that stage and not at the floorplan.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
