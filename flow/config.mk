# Wallflower-RRU flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export PLATFORM = asap7
export DESIGN_NAME = rru
export DESIGN_NICKNAME = rru
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES = 8

# Leave scan_en and test_mode free in the flow, so that repair covers shift paths too
export TEST_CONTROLS_FREE = 1

# Libraries and corners
# LVT comes first and gives the flops and clock buffers. RVT holds the port
# driver of the constraints and the clock gate cell of the RTL.
# The timing ECO swaps LVT cells on failing paths for their SLVT twins, so the
# variants that start from its database load SLVT too. Repair never picks it.
ifneq ($(filter eco b0,$(FLOW_VARIANT)),)
export ASAP7_USE_VT = LVT RVT SLVT
else
export ASAP7_USE_VT = LVT RVT
endif
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macro, used in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# Cells the flow must not pick
# DFFHQx4 has no scan twin, so barring it maps every flop to DFFHQN, which the
# floorplan swaps for SDFH. RVT cells stay loaded for the port driver and the
# clock gate of the RTL, but mapping and repair use LVT alone, since ABC
# otherwise maps most logic to RVT. The platform assigns this list after the
# design settings, so it is overridden here. SDFH stays usable for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_ASAP7* ICG*$(if $(filter SLVT,$(ASAP7_USE_VT)), *_ASAP7_75t_SL)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_NUMBERS = $(FLOW_DIR)/outline.txt
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER = $(PROJECT_DIR)/doc/pin_order.rst
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The RTL of commit 2156c02 places at 0.56 within 5% of the period (run 11),
# and the logic then spreads over most of the core instead of three quarters.
export PLACE_DENSITY = 0.56
# Fix the count, share and map registers in their floorplan places, and leave
# the rest to the timing-driven placer (run 13)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/arrays.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# One site of padding on each side of every cell in legalization, at placement,
# after the clock tree and after global routing. Without it, neighbours' M1 pins
# sat too close for M2 access: detailed routing began with 41,918 markers in run
# 08, 14,433 of them M2 end-of-line keep-outs.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# Assign layers by wire resistance, and give the worst tenth of the nets first
# call on the upper layers. With the stock assignment the port nets into the
# counts ran up to 260 um on M2 and M3, and setup after global routing fell to
# -184.5 ps. With these settings it met (+0.2 ps) on the same tree (run 12).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose

# Clock tree
# Port budgets follow the tree, so timing repair waits for the constraints to be
# read again in the post-tree hook.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Balance the levels of gated and free branches, and bound each leaf to 12
# flops within 30 um. Run 09's leaves of up to 16 flops reached 69.7 ps of clock
# slew at TT after routing. On run 11's placement the stock settings gave 75.2 ps
# of skew at the flops at SS, and these 61.4 ps (run 12). On the tag band they
# gave 92.6 ps. Without -balance_levels, or with -delay_buffer_derate 0, the tree
# was the same, and the stock settings gave 102.7 ps, so the post-tree hook
# delays the early gates and leaves instead (flow/cts_balance.tcl, run 15).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -balance_levels -sink_clustering_size 12 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RRU_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Slew and capacitance ECO (flow/eco_slew.tcl)
# Repair finds the pins over a limit on sign-off's extraction but places its
# buffers by estimated wires, which time these routed nets short, so it aims
# this many percent below the limits. A net that it leaves over a limit gets
# one buffer for every 16 loads, grouped by place. Later rounds, up to three,
# repair what global-route parasitics still find over a limit. Its global
# route reduces no layer's capacity, since the routed wires already block
# their tracks (run 24).
export ECO_SLEW_SLEW_MARGIN = 30
export ECO_SLEW_CAP_MARGIN = 20
export ECO_SLEW_ROUNDS = 3
export ECO_SLEW_LAYER_ADJUSTMENT = 0
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_L
export ECO_SLEW_GROUP_LOADS = 16
# The first pass (ECO_SLEW_MODE = repair) runs repair_design. The second pass
# (ECO_SLEW_MODE = place), on sign-off's extraction of the first pass's result,
# splits each net still over a limit by place: loads grouped within a 40 um box,
# each group behind a buffer fed from the driver through repeaters at most 60 um
# apart. Run 25's three pins sat 124 um of routed wire from their repeater.
export ECO_SLEW_MODE ?= repair
export ECO_SLEW_GROUP_SPAN = 40
export ECO_SLEW_LEG = 60
# Register clock pins over ECO_CLOCK_SLEW ps at SS get their groups of loads
# within ECO_CLOCK_SPAN um (the tree's cluster diameter) put behind a buffer of
# the tree's own cell. Sign-off holds clock pins to 60 ps at TT. On run 27's
# base layout every clock pin read 1.13 to 1.47 times its TT slew at SS, so a
# pin at 65 ps at SS reads at most 58 ps at TT by that ratio.
export ECO_CLOCK_SLEW = 65
export ECO_CLOCK_SPAN = 30
export ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# B0 hold repair (eco/b0_hold.tcl)
# B0's detailed routing moves a few wires of A0's nets. A register input under
# 1 ps of hold slack at FF on sign-off's extraction gets a buffer in front of
# it, where its setup slack is over 100 ps.
export B0_HOLD_MARGIN = 1
export B0_HOLD_SETUP_GUARD = 100
export B0_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# Threshold voltage ECO
# Paths are swapped up to 10 ps of setup slack, since sign-off read 3 port paths
# at -1.9 ps that this session read as met (run 22). A cell is swapped to SLVT
# only while each of its pins keeps the flow's hold margin at FF. The
# specification allows SLVT on at most 25% of the cells.
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_HOLD_GUARD = $(HOLD_SLACK_MARGIN)
export ECO_VT_SHARE_LIMIT = 25

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
