# ============================================================================
# config.mk : settings of the layout flow, by stage
# ============================================================================

export DESIGN       = ccu
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR  = build/flow

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   = $(PLATFORM_DIR)/lef
MACROS    = fakeram_256x64 fakeregfile_128x64

# The macros have a typical view only, which every corner takes.
corner_libs = $(foreach vt,LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

export LIBS_SS    = $(call corner_libs,SS)
export LIBS_TT    = $(call corner_libs,TT)
export LIBS_FF    = $(call corner_libs,FF)
export SYNTH_LIBS = $(LIBS_SS)

export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules

# Fractional sizes crowd the pins, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops come in with scan insertion, after the floorplan.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*
export SYNTH_SDC      = constraints/func.sdc
export SYNTH_KEEP_MODULES = ccu_intake ccu_config ccu_time_sync ccu_init_sweep \
                            ccu_intake_lane ccu_bank_alloc ccu_bank_array \
                            ccu_wheel ccu_wheel_lane ccu_req_out ccu_reset_sync \
                            ccu_wake_select
export SDC_FILE       = constraints/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline followed from the first synthesis and is now held at its core
# of 275.67 x 172.26 um (die 279.99 x 176.58 um), so that the floorplan no
# longer moves with the cell area. Empty values derive it again.
export CORE_UTILIZATION = 50
export CORE_ASPECT      = 1.6
export CORE_MARGIN      = 2.16
export CORE_WIDTH      ?= 275.67
export CORE_HEIGHT     ?= 172.26
export PLACE_SITE       = asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The wheel channels carry the wheel logic's north-south nets as well as the
# macro pins. At 18.4 um the easternmost one was left with no spare track.
# Placement density in them is held to WHEEL_CHANNEL_DENSITY percent.
# At 24 um the mouth of the second bank channel was left one or two tracks
# short in global routing once the allocator had grown.
export BANK_CHANNEL     = 25.2
export WHEEL_CHANNEL    = 22.0
export WHEEL_CHANNEL_DENSITY = 20
export EAST_NECK_DEPTH   = 8.0
export EAST_NECK_DENSITY = 35
export WHEEL_TOP_MARGIN = 33.6
export MACRO_HALO       = 2.0
export MACRO_PIN_LAYER  = M4
export MACRO_BACK_GAP   = 0.1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE  = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each bank's port registers are fenced into the channel that its macro
# faces. The fence ends BANK_MOUTH um past the north edge of the array. With
# the sweep's wake logic the fences hold 42% of their area in cells, and the
# gates that only feed a port join its fence, so fewer wires cross the mouth
# and the fence reaches into it to give those cells room (run L2).
export BANK_MACRO       = fakeram_256x64
export BANK_MOUTH       = 4.0

export PLACE_DENSITY    = 0.65

# Cells swell where the global routes of a placement would fill more than
# this share of the tracks. At 1.0 the mouth of the second bank channel was
# left one track short in global routing after the allocator change. With
# the release 1.4 RTL that holds NE, 0.9 left two gcell edges one track
# over after the repair at global routing, one in the channel of banks 0
# to 3 beside the bank array's read select and one in the band between the
# bank array and the wheel row above bank 5, and 0.85 left one on the pin
# edge of bank 14, whose channel fences grew by 1.5 points of cells (run
# N3). The overflows are single tracks that move with the netlist.
export PLACE_ROUTE_DEMAND = 0.8
export PORT_BUFFER      = BUFx4_ASAP7_75t_L
export PLACE_SEED       = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunk runs. The platform's own
# clock estimate is 2.7 times its resistance. The tree is built of SLVT
# buffers: with LVT ones, insertion at SS ended 1 to 4 ps over the plan's
# 350 ps once the design had grown to 13,400 sinks. At 16,260 sinks, with
# leaves of 24 sinks within 40 um and trunk buffers every 60 um, the tree
# grew to 11 to 13 levels and 359 ps mean insertion (run L2). Leaves of 30
# sinks within 50 um and trunk buffers every 80 um give 9 to 11 levels and
# 312 ps, with 49 ps of clock slew at TT (run L3).
export CLOCK_WIRE_LAYER     = M5
export CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW         = 30
export CTS_BUFFER_DISTANCE  = 80

# Clock check. The SDC sets no clock-path slew limit, so the sign-off limit
# of 60 ps at TT applies. Insertion and port-register skew are the plan's.
export CLOCK_SLEW_LIMIT_TT  = 60
export INSERTION_LIMIT_SS   = 350
export PORT_SKEW_LIMIT      = 30
export PORT_REGISTER_PORTS  = enq_* ret_* req_* ts_time*

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# From the clock tree on, setup is repaired at SS and hold at SS and FF. The
# clock check reads each corner alone.
export LATE_CORNERS  = SS FF
export CHECK_CORNERS = SS TT FF
export SETUP_MARGIN  = 10
export HOLD_MARGIN   = 10
export SLEW_MARGIN   = 5

# Hold repair alone may use the kit's delay cells, which the *xp* pattern of
# DONT_USE_CELLS bars. At FF an HB4xp67 gives about 30 ps, as much as a
# chain of three BUFx2, in half their area.
export HOLD_CELLS    = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M4
export ROUTING_ITERATIONS      = 50
export ROUTE_SEED              = 1

# Share of tracks kept back from global routing for the detailed router. The
# layers below ROUTING_SPLIT_LAYER give most of theirs to pin access, the
# others carry through routes only.
export ROUTING_ADJUSTMENT_LOW  = 0.25
export ROUTING_ADJUSTMENT_HIGH = 0.10
export ROUTING_SPLIT_LAYER     = M4

# Gate to detailed routing, in ps
export ROUTE_GATE_SETUP        = -25
export ROUTE_GATE_HOLD         = -5

export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
export ECO_ROUNDS       = 3
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
export KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS        = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                         $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_EMPTY_CELLS = fake.*
GDS_MERGE              = sh flow/gds_merge.sh
