# ----------------------------------------------------------------------------
# config.mk  ORFS settings for the prach_corr partition
# ----------------------------------------------------------------------------

CORR_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CORR_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = prach_corr
export DESIGN_NICKNAME = prach_corr
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
CORR_UNITS := $(wildcard $(PROJECT_ROOT)/rtl/corr_*.v)
CORR_WRAPPERS := $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/, \
                   prach_corr.v prach_sram_sp256x128.v prach_rf_128x64.v \
                   prach_rf_64x64.v prach_clock_gate.v prach_sync.v))

export VERILOG_FILES        = $(sort $(CORR_UNITS)) $(CORR_WRAPPERS)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_ROOT)/constraints/prach_corr.sdc

# Synthesis maps at the slow corner; later stages time there too.
export CORNER               = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# LVT first gives the flops and clock buffers. Synthesis maps to LVT and RVT
# only (rules.mk bars SLVT there, since ABC alone chose 30% SLVT), so that
# SLVT comes from timing repair and stays under its 25% share. RVT also holds
# the clock gate cell of prach_clock_gate.
export ASAP7_USE_VT         = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC's default pass give slow
# arithmetic at this size: map adders generically and run ABC once, by delay.
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc

# Every unit keeps its hierarchy, so paths name their units and each unit's
# arithmetic is mapped on its own.
export SYNTH_HIERARCHICAL   = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Memory macros: the kit's LEF and typical Liberty (the only view shipped).
MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The fakeregfiles ship no layout.
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the synthesized area at IDFT_WIDTH 12, 53% utilization with
# the macros counted and the scan swap included:
#
#   item                                               area um2
#   standard cells in 1_synth.odb                       5,136.8
#   scan swap, 4,644 flops x (0.3645 - 0.2916)            338.5
#   macros, 2 x 16.72 x 84.0 + 4 x 8.36 x 33.6
#           + 8.36 x 28.0                               4,166.6
#   total                                               9,641.9
#   core at 53%                                        18,192
#
# At 1.5:1 the core is 165.19 x 110.13 um; on the site grid that is 3,059
# sites (165.186 um) by 408 rows (110.16 um), 18,197 um2, with a 1.08 um margin
# to the die edge on every side.
export DIE_AREA             = 0 0 167.346 112.32
export CORE_AREA            = 1.08 1.08 166.266 111.24

export FOOTPRINT_TCL        = $(CORR_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_FLOW)/scan_replace.tcl

# The reset synchronizer's flops have an asynchronous reset and no scan twin;
# the name keeps them off the chains should that cell ever change.
export SCAN_EXCLUDE         = *u_reset_sync*

export MACRO_PLACEMENT_TCL  = $(CORR_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PDN_TCL              = $(CORR_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(CORR_FLOW)/memory_pads.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS          = clk 4
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply_connect.tcl
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# Clock tree, routing and hand-off settings
-include $(CORR_FLOW)/backend.mk
