# Flow settings by stage

# Design and kit
DESIGN_JSON  ?= design.json
BUILD_DIR    ?= build/pcs_monitor
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
THREADS      := 8
PYTHON       ?= python3

# Slow corner Liberty, in Vt order: the first gives the flops and clock buffers
VT_TAGS      := L R SL
VT_NAMES     := LVT RVT SLVT
CELL_LIBS    := $(foreach vt,$(VT_NAMES),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOP_LIB     := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACROS       := fakeram_256x64 fakeregfile_64x64
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SET_RC_TCL   := $(PLATFORM_DIR)/setRC.tcl
SDC_FUNC     := constraints/pcs_monitor_func.sdc
SDC_SHIFT    := constraints/pcs_monitor_shift.sdc

# Synthesis
# The weak xp/x1p cells route poorly, DFFHQx4 has no scan twin, scan flops come in by odb,
# and the HB delay cells stay free for hold repair only.
SYNTH_CLOCK_PS  := 888
SYNTH_ABC       := abc_speed
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DLL* DHL* HB*
SYNTH_TIE_HIGH  := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW   := TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER    := BUFx2_ASAP7_75t_L A Y
SYNTH_VARS      := SYNTH_CLOCK_PS SYNTH_ABC SYNTH_DONT_USE SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER \
                   CELL_LIBS FLOP_LIB MACROS

# Floorplan
# The outline is sized from the synthesized area: 54% of cells and macros over the core,
# with the die five times as wide as high. Macros keep 8 um in front of their pin edge.
CORE_UTILIZATION := 54
DIE_ASPECT       := 5
CORE_MARGIN      := 2.16
MACRO_CHANNEL    := 8
MACRO_HALO       := 1.0
TAP_CELL         := TAPCELL_ASAP7_75t_L
TAP_DISTANCE     := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL   := M5
SCAN_FLOPS       := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                    DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
# The floorplan holds release 1.0's die, its west, north and south core edges and its region edges (die width and
# height, west and north-south margins, core width and height; region x and width), so that every macro keeps its
# place, and its pin places, which flow/held_pins.tcl wrote from release 1.0's floorplan. Release 1.4's netlist is
# 0.5% larger, so the core reaches 3.024 um further east, into the east margin, to keep the starting utilization at
# 54%, and the taps region grows with it. The floorplan still derives the outline and regions from the synthesized
# areas and reports both.
HELD_OUTLINE     := 334.80 66.96 9.18 2.16 319.464 62.64
HELD_REGIONS     := west {9.18 87.99} output {97.17 9.44} decoder {106.61 131.60} taps {238.21 90.434}
HELD_PINS        := flow/held_pins_1_0.tcl
FLOORPLAN_VARS   := HELD_OUTLINE HELD_REGIONS HELD_PINS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO TAP_CELL TAP_DISTANCE \
                    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_FLOPS

# Power grid
# M9 straps run north-south, joined to the M2 rails by via stacks. M8 straps run east-west, each
# centered on a rail of its own net: the offset (to the center line, from the core's lower edge) is
# five rows, on a VDD rail, and half the pitch is three rows. Two rings on M8 and M9 fill the 2.16 um
# die margin.
PDN_M9_WIDTH     := 0.96
PDN_M9_PITCH     := 3.0
PDN_M8_WIDTH     := 0.288
PDN_M8_PITCH     := 1.62
PDN_M8_OFFSET    := 1.35
PDN_RING_WIDTH   := 0.8
PDN_RING_SPACING := 0.2
PDN_RING_OFFSET  := 0.3
PDN_VARS         := PDN_M9_WIDTH PDN_M9_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M8_OFFSET PDN_RING_WIDTH \
                    PDN_RING_SPACING PDN_RING_OFFSET

# Placement
# The target density is set this many points above the cells' share of the free rows.
PLACE_DENSITY_MARGIN := 0.06
SIGNAL_LAYERS     := M1-M7
CLOCK_LAYERS      := M4-M7
ROUTE_ADJUSTMENT  := 0.25
REPAIR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN*
SCAN_CHAINS       := 8
LOCKUP_LATCH      := DLLx1_ASAP7_75t_L
PORT_BUFFER       := BUFx2_ASAP7_75t_L
# scan_en tree: each leaf buffer drives up to 24 scan enables, each branch buffer up to 8 buffers
SCAN_ENABLE_BUFFER        := BUFx4_ASAP7_75t_R
SCAN_ENABLE_LEAF_FANOUT   := 24
SCAN_ENABLE_BRANCH_FANOUT := 8
PLACE_VARS        := PLACE_DENSITY_MARGIN SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT REPAIR_DONT_USE SCAN_CHAINS LOCKUP_LATCH \
                     PORT_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_BRANCH_FANOUT

# Repair and detailed placement
SLVT_MAX_PERCENT  := 28
REPAIR_VARS       := SLVT_MAX_PERCENT

# Clock tree and timing repair
# Hold is repaired at the fast corner and setup at the slow one, in one session, and then again
# in shift mode in a session of its own. A leaf net whose clock-pin slew at the slow corner exceeds
# CTS_SPLIT_SLEW (ps) is split, to keep the typical corner under the specification's 60 ps. A
# memory's own clock gate drives one pin of 25 fF, so it is sized up to CTS_MEMORY_GATE instead. Setup
# repair works to SETUP_MARGIN (ps) above zero, because routing takes some slack back from the Chien
# search and payload packer paths, which leave little at P = 16. Hold repair works to HOLD_MARGIN (ps),
# because the routed hold at FF of release 1.2 came out 5 ps under the tree stage's, which left the ECO
# stage buffers to add and a detailed route to run. The tree builder buffers every branch longer than
# CTS_BUFFER_DISTANCE (um). A clock gate whose registers arrive more than
# CTS_GATE_EARLY ps off the ungated registers' mean is fed from a clock buffer within CTS_GATE_REACH um,
# ranked by its arrival plus CTS_WIRE_PS_PER_UM for each um to the gate.
CELL_LIBS_TT      := $(subst _SS_,_TT_,$(CELL_LIBS))
CELL_LIBS_FF      := $(subst _SS_,_FF_,$(CELL_LIBS))
CTS_ROOT_BUFFER   := BUFx12_ASAP7_75t_L
CTS_BUFFERS       := BUFx12_ASAP7_75t_L
CTS_PAD_BUFFER    := BUFx4_ASAP7_75t_L
CTS_SPLIT_SLEW    := 60
CTS_MEMORY_GATE   := ICGx5_ASAP7_75t_L
CTS_BUFFER_DISTANCE := 40
CTS_GATE_EARLY    := 20
CTS_GATE_REACH    := 100
CTS_WIRE_PS_PER_UM := 0.3
SETUP_MARGIN      := 35
HOLD_MARGIN       := 15
SHIFT_HOLD_MARGIN := 15
CTS_VARS          := CELL_LIBS_TT CELL_LIBS_FF CTS_ROOT_BUFFER CTS_BUFFERS CTS_PAD_BUFFER CTS_SPLIT_SLEW CTS_MEMORY_GATE CTS_BUFFER_DISTANCE CTS_GATE_EARLY CTS_GATE_REACH CTS_WIRE_PS_PER_UM \
                     SETUP_MARGIN HOLD_MARGIN SHIFT_HOLD_MARGIN

# Routing
# Signals route on M2 to M7; M1 carries the cells' pins and rails. Repair at global route meets the
# slew limit with a margin in percent, because routed wires come out longer than the estimates.
ROUTE_LAYERS      := M2-M7
ROUTE_SLEW_MARGIN := 10
DETAILED_ROUTE_ITERATIONS := 64
ROUTE_VARS        := ROUTE_LAYERS ROUTE_ADJUSTMENT ROUTE_SLEW_MARGIN DETAILED_ROUTE_ITERATIONS

# Finish and GDS
# The fakeram and fakeregfile views have no layout, so their cells stream empty.
FILL_CELLS        := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES         := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY   := fake.*
FINISH_VARS       := FILL_CELLS RCX_RULES GDS_FILES GDS_ALLOW_EMPTY

# ECO
# Two passes on the routed layout, the functional mode first, each on the previous layout's
# extraction. ECO_SPEF_DIR may name a sign-off run's parasitics, one SPEF per corner, for the
# first pass.
ECO_SPEF_DIR      ?=
ECO_HOLD_MARGIN   := 5
ECO_SLEW_MARGIN   := 5
ECO_CLOCK_SLEW    := 60
ECO_CLOCK_BUFFER  := BUFx16f_ASAP7_75t_L
ECO_PORT_EARLY    := 4
ECO_VARS          := ECO_SPEF_DIR ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_BUFFER ECO_PORT_EARLY
