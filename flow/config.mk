# ============================================================================
# config.mk : settings of the layout flow, by stage
# ============================================================================

export DESIGN       = ccu
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR  = build/flow

# ----------------------------------------------------------------------------
# Libraries, SS corner
# ----------------------------------------------------------------------------
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   = $(PLATFORM_DIR)/lef
VT_LIBS   = $(foreach vt,LVT SLVT,\
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS    = fakeram_256x64 fakeregfile_128x64

export SYNTH_LIBS = $(VT_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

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
                            ccu_wheel ccu_wheel_lane ccu_req_out
export SDC_FILE       = constraints/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the first synthesis. Once it is frozen, set
# CORE_WIDTH and CORE_HEIGHT here and the derivation is no longer used.
export CORE_UTILIZATION = 50
export CORE_ASPECT      = 1.6
export CORE_MARGIN      = 2.16
export CORE_WIDTH      ?=
export CORE_HEIGHT     ?=
export PLACE_SITE       = asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export BANK_CHANNEL     = 24.0
export WHEEL_CHANNEL    = 18.4
export WHEEL_TOP_MARGIN = 33.6
export MACRO_HALO       = 2.0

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
export PLACE_DENSITY = 0.65
export PLACE_SEED    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
