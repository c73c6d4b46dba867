# ----------------------------------------------------------------------------
# backend.mk  clock tree, routing and final settings of prach_corr
# ----------------------------------------------------------------------------
# Included at the end of config.mk. backend_rules.mk sets CORR_BACKEND = 1 on
# the command line of every stage from the clock tree on; the corner lists
# below then apply to those stages alone and leave placement as it was.

export CORR_FLOW
export COMMON_FLOW
export CORR_SDC             = $(PROJECT_ROOT)/constraints/prach_corr.sdc

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# flow/common/stage_report.tcl lays the summaries out for the partition.
# clock_report.tcl reads the memories' typical Liberty at every corner and
# the SDC as STAGE_SDC, since SDC_FILE is unset from the clock tree on.
export STAGE_LEVEL          = partition
export STAGE_SDC            = $(CORR_SDC)
export CLOCK_BLOCK_LIBS     = $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. The memories ship a
# typical view only, which the SDC derates by 10%, so it serves both.
ifeq ($(CORR_BACKEND),1)
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Global route's repair_design judges slew and load on its own estimate. A
# BUFx10 on 95 loads in u_ingest passed there and read 373 ps after
# extraction, against the Liberty's 320 ps, so it repairs with 20% margin.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
endif

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Repair waits for POST_CTS_TCL, which first moves the macro clock pins onto
# the tree and reads the SDC again, so that port delays count from the mean
# register arrival.
export PRE_CTS_TCL          = $(CORR_FLOW)/cts_prepare.tcl
export POST_CTS_TCL         = $(CORR_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold inside a partition reads a few ps worse in flat timing than alone, and
# the extracted fast corner read 4 ps under global route's estimate (6 ps
# repaired, 2.2 ps after extraction), so global route repairs to 10 ps.
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(CORR_FLOW)/route_report.tcl

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR  = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_spef.tcl

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# ORFS reruns a stage when the database before it changes; an edited hook
# script reruns its stage too.
$(RESULTS_DIR)/4_1_cts.odb: $(CORR_FLOW)/cts_prepare.tcl $(CORR_FLOW)/cts_repair.tcl \
                            $(COMMON_FLOW)/supply_connect.tcl $(COMMON_FLOW)/stage_report.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(CORR_FLOW)/route_report.tcl $(COMMON_FLOW)/stage_report.tcl
$(LOG_DIR)/6_report.log:    $(COMMON_FLOW)/final_spef.tcl $(COMMON_FLOW)/stage_report.tcl
