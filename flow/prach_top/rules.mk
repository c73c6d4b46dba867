# ----------------------------------------------------------------------------
# rules.mk  make rules for the prach_top level
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := $(abspath $(BUILD))/prach_top

# Six threads on six fixed cores; TOP_CPUS moves them. Detailed route and
# the ECO take twelve on TOP_ROUTE_CPUS: in make signoff they start hours
# after the partition's run has freed those cores.
TOP_CPUS          ?= 9-14
TOP_THREADS       := 6
TOP_ROUTE_CPUS    ?= 0-11
TOP_ROUTE_THREADS := 12

# DFFHQx4 has no scan twin; only the command line can add to the platform's list.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The top is built on the routed partition's hand-off views. early-top reads
# the placement abstract instead, because CI checks the top before the
# partition is routed; any target can be given TOP_CORR_VIEWS=abstract.
TOP_CORR_VIEWS ?= views
TOP_CORR_DIR    = $(abspath $(BUILD))/prach_corr/$(TOP_CORR_VIEWS)
TOP_VIEW_FILES := $(addprefix $(abspath $(BUILD))/prach_corr/views/, \
                    prach_corr.lef prach_corr_slow.lib prach_corr_typ.lib prach_corr_fast.lib)

early-top: TOP_CORR_VIEWS = abstract

# views-corr runs only when a view is missing or older than the partition's
# final database, so up-to-date views never start the partition flow.
$(TOP_VIEW_FILES) &: $(wildcard $(abspath $(BUILD))/prach_corr/6_final.odb)
	$(MAKE) --no-print-directory views-corr

corr-views-top:
	if [ "$(TOP_CORR_VIEWS)" = abstract ]; then \
	    $(MAKE) --no-print-directory abstract-corr; \
	else \
	    $(MAKE) --no-print-directory $(TOP_VIEW_FILES); \
	fi

TOP_ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/prach_top/config.mk) \
	CORR_ABSTRACT=$(TOP_CORR_DIR) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_BUILD) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_ORFS       = taskset -c $(TOP_CPUS) $(TOP_ORFS_RUN)
TOP_ROUTE_ORFS = taskset -c $(TOP_ROUTE_CPUS) $(TOP_ORFS_RUN) NUM_CORES=$(TOP_ROUTE_THREADS)

.PHONY: corr-views-top synth-top floorplan-top place-top check-top bumps-top ir-top timing-top image-top clean-top
.PHONY: cts-top clock-top grt-top route-top final-top eco-top eco-route-top

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage leaves its database in build/prach_top; ORFS reruns only the
# stages whose inputs changed.
synth-top: corr-views-top
	$(TOP_ORFS) synth

floorplan-top: synth-top
	$(TOP_ORFS) floorplan

place-top: floorplan-top
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory check-top timing-top

check-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_design.tcl) \
	    RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(TOP_BUILD)/3_place.odb \
	    CHECK_REPORT=$(TOP_BUILD)/reports/3_check.txt MACRO_ORIENTATIONS='R0 MX'
	@cat $(TOP_BUILD)/reports/3_check.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# TOP_BACKEND_FROM names the target that brings the placed database; an
# empty value starts from the one in place.
TOP_BACKEND_FROM ?= place-top
TOP_CORNERS       = WC TC BC
TOP_CORR_LIB_WC   = $(TOP_CORR_DIR)/prach_corr_slow.lib
TOP_CORR_LIB_TC   = $(TOP_CORR_DIR)/prach_corr_typ.lib
TOP_CORR_LIB_BC   = $(TOP_CORR_DIR)/prach_corr_fast.lib

cts-top: $(TOP_BACKEND_FROM)
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory clock-top TOP_CLOCK_STEM=4_cts

# Clock balance and slack, one session for each corner, written again only
# when the database is newer. After the final report the extracted
# parasitics are read.
TOP_CLOCK_STEM    ?= 4_cts
TOP_CLOCK_DIR     ?= $(TOP_BUILD)
TOP_CLOCK_REPORTS  = $(foreach c,$(TOP_CORNERS),$(TOP_CLOCK_DIR)/reports/$(TOP_CLOCK_STEM)_$(c)_summary.txt)

clock-top: $(TOP_CLOCK_REPORTS)
	cat $^

$(TOP_BUILD)/reports/4_cts_%_summary.txt: $(TOP_BUILD)/4_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=4_cts_clock_$* CLOCK_CORNER=$* CLOCK_STEM=4_cts \
	    CLOCK_ODB=$(TOP_BUILD)/4_cts.odb CLOCK_SPEF= CLOCK_BLOCK_LIBS=$(TOP_CORR_LIB_$*)

# TOP_CLOCK_DIR names the final database's folder: the main flow's or the ECO's.
$(TOP_CLOCK_DIR)/reports/6_final_%_summary.txt: $(TOP_CLOCK_DIR)/6_final.odb $(TOP_CLOCK_DIR)/6_final.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_report.tcl) REPORTS_DIR=$(TOP_CLOCK_DIR)/reports \
	    LOG_DIR=$(TOP_CLOCK_DIR)/logs RUN_LOG_NAME_STEM=6_final_clock_$* CLOCK_CORNER=$* CLOCK_STEM=6_final \
	    CLOCK_ODB=$(TOP_CLOCK_DIR)/6_final.odb CLOCK_SPEF=$(TOP_CLOCK_DIR)/6_final.spef \
	    CLOCK_BLOCK_LIBS=$(TOP_CORR_LIB_$*)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global route is judged on its own (overflow and slack) before the
# detailed router starts.
grt-top: cts-top
	$(TOP_ORFS) grt
	grep -A14 "Final congestion report" $(TOP_BUILD)/logs/5_1_grt.log | tail -14

route-top: grt-top
	$(TOP_ROUTE_ORFS) route

# ----------------------------------------------------------------------------
# Fill, final report and GDS
# ----------------------------------------------------------------------------
final-top: route-top
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory clock-top TOP_CLOCK_STEM=6_final

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------
# Setup that detailed route lost, and the last hold, slew and output setup
# misses, are repaired on the final database with its extraction, by
# threshold-voltage swaps that move no cell and change no wire, in a folder
# of its own: eco.tcl chooses the setup swaps, eco_apply.tcl makes them,
# chooses and makes the others and writes 6_1_fill.odb there, eco_shift.tcl
# adds the scan-enable swaps that the shift mode needs, and the final
# report and GDS follow from it. The main flow's files stay as built, and
# the ECO's 6_final files are what sign-off and the final-netlist checks
# read. With no miss to repair it swaps nothing and only repeats the final
# report and GDS.
TOP_ECO      := $(TOP_BUILD)/eco
TOP_ECO_ORFS  = $(TOP_ROUTE_ORFS) RESULTS_DIR=$(TOP_ECO) LOG_DIR=$(TOP_ECO)/logs \
                REPORTS_DIR=$(TOP_ECO)/reports OBJECTS_DIR=$(TOP_ECO)/objects

$(TOP_ECO)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/prach_top/eco.tcl \
                        flow/prach_top/eco_apply.tcl flow/prach_top/eco_shift.tcl flow/prach_top/eco_procs.tcl
	mkdir -p $(TOP_ECO)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SPEF=$(TOP_BUILD)/6_final.spef
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply \
	    ECO_SPEF=$(TOP_BUILD)/6_final.spef
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/eco_shift.tcl) RUN_LOG_NAME_STEM=5_6_eco_shift \
	    ECO_SPEF=$(TOP_BUILD)/6_final.spef
	$(TOP_ECO_ORFS) do-6_report do-gds

eco-top: final-top
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.gds
	$(MAKE) --no-print-directory clock-top TOP_CLOCK_STEM=6_final TOP_CLOCK_DIR=$(TOP_ECO)

# Routed ECO trial, outside make signoff: eco_route.tcl on a copy of the
# ECO's database in a folder of its own, which adds the input port buffers,
# skew swaps and timing repair and routes the changed nets again. On the
# top of 8b9becf its detailed route kept 1,849 violations, 959 of them
# shorts (run record of that build), so the build does not take it.
TOP_ECO_ROUTE := $(TOP_BUILD)/eco_route

eco-route-top:
	mkdir -p $(TOP_ECO_ROUTE)/logs $(TOP_ECO_ROUTE)/reports $(TOP_ECO_ROUTE)/objects
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO_ROUTE)/
	$(TOP_ROUTE_ORFS) RESULTS_DIR=$(TOP_ECO_ROUTE) LOG_DIR=$(TOP_ECO_ROUTE)/logs \
	    REPORTS_DIR=$(TOP_ECO_ROUTE)/reports OBJECTS_DIR=$(TOP_ECO_ROUTE)/objects \
	    run RUN_SCRIPT=$(abspath flow/prach_top/eco_route.tcl) RUN_LOG_NAME_STEM=5_7_eco_route \
	    ECO_SPEF=$(TOP_BUILD)/6_final.spef

# ----------------------------------------------------------------------------
# Power grid figures
# ----------------------------------------------------------------------------
# Bump sources from the grid as built, then the static drop on every net.
TOP_IR_ODB ?= $(TOP_BUILD)/2_floorplan.odb

bumps-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/bumps.tcl) \
	    RUN_LOG_NAME_STEM=bumps BUMPS_ODB=$(TOP_BUILD)/2_floorplan.odb \
	    BUMPS_OUT=$(TOP_BUILD)/bumps BUMPS_TOML=$(abspath flow/prach_top/power_sources.toml)

ir-top: bumps-top
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/ir_estimate.tcl) \
	    RUN_LOG_NAME_STEM=ir_estimate IR_ODB=$(TOP_IR_ODB) \
	    IR_SOURCES=$(TOP_BUILD)/bumps IR_REPORT=$(TOP_BUILD)/reports/ir_estimate.txt
	@cat $(TOP_BUILD)/reports/ir_estimate.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
timing-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/report_timing.tcl) \
	    RUN_LOG_NAME_STEM=3_timing TIMING_ODB=$(TOP_BUILD)/3_place.odb \
	    TIMING_REPORT=$(TOP_BUILD)/reports/3_timing.txt
	@cat $(TOP_BUILD)/reports/3_timing.txt

# Paths from scan_en in the shift mode on a stage's database (TOP_PROBE_STAGE
# 4_cts or later), which the flow's stage reports leave out.
TOP_PROBE_STAGE ?= 5_1_grt

.PHONY: probe-shift-top

probe-shift-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/prach_top/probe_shift.tcl) \
	    RUN_LOG_NAME_STEM=probe_shift_$(TOP_PROBE_STAGE) PROBE_STAGE=$(TOP_PROBE_STAGE)

# One picture a stage: IMAGE_STAGE floorplan (2_floorplan.odb) or route
# (6_final.odb). QT_QPA_PLATFORM=offscreen lets the renderer run without a
# display; 64 colours keep a routed picture near 100 kB.
TOP_IMAGE_STAGE ?= floorplan
TOP_IMAGE_ODB    = $(TOP_BUILD)/$(if $(filter route,$(TOP_IMAGE_STAGE)),6_final,2_floorplan).odb

image-top:
	mkdir -p $(TOP_BUILD)/reports
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_IMAGE_ODB) IMAGE_STAGE=$(TOP_IMAGE_STAGE) IMAGE_WIDTH=1400 \
	    IMAGE_OUT=$(TOP_BUILD)/reports/$(TOP_IMAGE_STAGE)_full \
	    taskset -c $(TOP_CPUS) openroad -no_splash -gui flow/common/image.tcl
	convert $(TOP_BUILD)/reports/$(TOP_IMAGE_STAGE)_full.png -colors 64 PNG8:$(TOP_BUILD)/reports/$(TOP_IMAGE_STAGE).png

clean-top:
	rm -rf $(TOP_BUILD)
