# ----------------------------------------------------------------------------
# config.mk  ORFS settings for the prach_top level
# ----------------------------------------------------------------------------

export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = prach_top
export DESIGN_NICKNAME = prach_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition's LEF and one Liberty a corner, from the routed partition's
# hand-off views unless rules.mk names the placement abstract. The die and
# every position below follow from the LEF's outline.
CORR_ABSTRACT ?= $(PROJECT_ROOT)/build/prach_corr/views
export CORR_LEF        = $(CORR_ABSTRACT)/prach_corr.lef
export ADDITIONAL_LEFS = $(CORR_LEF)
export ADDITIONAL_LIBS = $(CORR_ABSTRACT)/prach_corr_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top's own modules and the shared wrappers; prach_corr is the black box
# that the Liberty above defines.
TOP_MODULES ?= $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/, \
                 prach_top.v prach_clamp.v prach_sync.v prach_clock_gate.v)) \
               $(sort $(wildcard $(PROJECT_ROOT)/rtl/top_*.v))
export VERILOG_FILES        = $(TOP_MODULES)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
TOP_SDC ?= $(PROJECT_ROOT)/constraints/prach_top.sdc
export SDC_FILE             = $(TOP_SDC)
# SDC_FILE is unset from the clock tree on; the back-end hooks read this.
export STAGE_SDC            = $(TOP_SDC)
# flow/common/stage_report.tcl lays the summaries out for the top.
export STAGE_LEVEL          = top

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(CORR_ABSTRACT)/prach_corr_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(CORR_ABSTRACT)/prach_corr_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Derivation in outline.tcl: two rows of four partitions around the spine.
export DIE_AREA        = $(shell tclsh $(TOP_FLOW)/outline.tcl die  $(CORR_LEF))
export CORE_AREA       = $(shell tclsh $(TOP_FLOW)/outline.tcl core $(CORR_LEF))

export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export SCAN_EXCLUDE       = *_sync.*

# floorplan.tcl keeps rows only in the spine, so no halo is needed.
export MACRO_PLACE_HALO   = 0 0
export MACRO_ROWS_HALO_X  = 0
export MACRO_ROWS_HALO_Y  = 0

export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.45
# The detail placement optimizer moves registers out of the pass-through
# regions (DPL-0008), so it stays off.
export ENABLE_DPO            = 0
# Repair buffers of the nets that cross the channels and partitions land off
# the rows; the legalizer may carry them up to 500 rows into the spine.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}
# ORFS erases DETAIL_PLACEMENT_ARGS from the later stages; their hooks read this.
export TOP_LEGALIZE_ARGS     = $(DETAIL_PLACEMENT_ARGS)
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl
export SCAN_CHAINS           = clk 2 axil_clk 1
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder clocks the registers alone; clock_balance.tcl then drives
# each partition's clock pin ahead of their mean arrival by the partition's
# insertion delay (max_clock_tree_path in its Liberty). Repair waits for
# POST_CTS_TCL, which reads the SDC again on the built tree, so that port
# delays count from the mean register arrival.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Extraction read hold at FF a few ps under global route's estimate in the
# partition, so both levels repair hold to 10 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# A pin swap or clone of a clamp gate connects a new pin to its partition
# output net, which is kept from repair, and stops the repair (ODB-0373). Both
# moves stay off at this level; the routed top of c398db7 used 142 swaps
# and 12 clones in all.
export SKIP_PIN_SWAP      = 1
export SKIP_GATE_CLONING  = 1

# Global route's repair judges slew and load on its own estimate. With
# grt_rc.tcl that estimate reads the spine nets' slew at 86 to 106% of the
# extracted figure, so 20% covers them. Repair cannot reach the wires of the
# north and south pins, which cross the channels without rows, so
# port_drivers.tcl sizes the output pins' buffers instead.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW)/grt_layers.tcl

# The overflow that the last round leaves is allowed by the global_route
# wrapper of grt_layers.tcl, which adds -allow_congestion to every call.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# grt_repair.tcl repairs in place of the stock step, with the top's reach
# for the legalizer.
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW)/grt_repair.tcl

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_spef.tcl

# The partition's own GDS is merged in. It holds the register files, whose
# kit GDS is empty.
export ADDITIONAL_GDS        = $(CORR_ABSTRACT)/prach_corr.gds
export GDS_ALLOW_EMPTY       = fake.*

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# An edited hook reruns its stage and every one after it.
$(RESULTS_DIR)/2_1_floorplan.odb:     $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/post_floorplan.tcl \
                                      $(COMMON_FLOW)/scan_replace.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/placer_rows.tcl
$(RESULTS_DIR)/3_3_place_gp.odb:      $(TOP_FLOW)/post_global_place.tcl $(COMMON_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb:      $(TOP_FLOW)/post_detail_place.tcl $(TOP_FLOW)/clamp_cells.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(TOP_FLOW)/cts_prepare.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_early.tcl \
                            $(COMMON_FLOW)/macro_clock_pins.tcl $(COMMON_FLOW)/port_buffers.tcl $(TOP_FLOW)/port_anchor.tcl $(TOP_FLOW)/port_drivers.tcl \
                            $(TOP_FLOW)/clamp_cells.tcl $(COMMON_FLOW)/stage_report.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(TOP_FLOW)/grt_layers.tcl $(TOP_FLOW)/grt_rc.tcl $(TOP_FLOW)/grt_repair.tcl \
                            $(TOP_FLOW)/clamp_cells.tcl $(COMMON_FLOW)/stage_report.tcl
$(LOG_DIR)/6_report.log:    $(TOP_FLOW)/final_prepare.tcl $(COMMON_FLOW)/final_spef.tcl $(COMMON_FLOW)/stage_report.tcl
