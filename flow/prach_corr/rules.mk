# ----------------------------------------------------------------------------
# rules.mk  make rules for the prach_corr partition flow
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
CORR_BUILD := $(abspath $(BUILD))/prach_corr

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# change it. DFFHQx4 goes because it has no scan twin. The LVT SDFH scan
# flops stay usable after synthesis, so that repair can size the swapped
# flops; allowed in RVT, timing-driven placement took slower RVT flops.
CORR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_R \
                 SDFH*_ASAP7_75t_SL ICG* DFFHQx4_ASAP7*

# Eight threads on eight fixed cores; CORR_CPUS moves them.
CORR_CPUS ?= 0-7

CORR_ORFS = taskset -c $(CORR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/prach_corr/config.mk) \
	WORK_HOME=$(CORR_BUILD) \
	RESULTS_DIR=$(CORR_BUILD) \
	LOG_DIR=$(CORR_BUILD)/logs \
	REPORTS_DIR=$(CORR_BUILD)/reports \
	OBJECTS_DIR=$(CORR_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(CORR_DONT_USE)'

.PHONY: synth-corr floorplan-corr place-corr check-corr abstract-corr image-corr clean-corr

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage leaves its database in build/prach_corr; ORFS reruns only the
# stages whose inputs changed.
# Synthesis maps to LVT and RVT only; SLVT is left to timing repair, which
# keeps it under the 25% share (ABC alone chose 30% SLVT).
synth-corr:
	$(CORR_ORFS) synth DONT_USE_CELLS='$(CORR_DONT_USE) SDF* *_ASAP7_75t_SL'
	$(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/common/count_cells.tcl) \
	    RUN_LOG_NAME_STEM=1_count COUNT_ODB=$(CORR_BUILD)/1_synth.odb \
	    COUNT_REPORT=$(CORR_BUILD)/reports/synth_cells.txt
	@cat $(CORR_BUILD)/reports/synth_cells.txt

floorplan-corr: synth-corr
	$(CORR_ORFS) floorplan

place-corr: floorplan-corr
	$(CORR_ORFS) place
	$(MAKE) --no-print-directory check-corr

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply; also writes the placed timing.
check-corr:
	$(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_design.tcl) \
	    RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(CORR_BUILD)/3_place.odb \
	    CHECK_REPORT=$(CORR_BUILD)/reports/3_check.txt
	@cat $(CORR_BUILD)/reports/3_check.txt

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One session for each corner, so that each Liberty holds only its own corner.
CORR_ABSTRACT_SOURCE ?= 3_place

abstract-corr:
	test -f $(CORR_BUILD)/$(CORR_ABSTRACT_SOURCE).odb || $(MAKE) --no-print-directory place-corr
	for corner in WC TC BC; do \
	    $(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	        RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_ODB=$(CORR_BUILD)/$(CORR_ABSTRACT_SOURCE).odb \
	        ABSTRACT_CORNER=$$corner \
	        ABSTRACT_OUT=$(CORR_BUILD)/abstract || exit 1; \
	done
	ls -l $(CORR_BUILD)/abstract

clean-corr:
	rm -rf $(CORR_BUILD)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
CORR_IMAGE_SOURCE ?= 3_place

# Cells with their straps, and the RUDY congestion map. Display controls act
# only in a GUI session, and ORFS's `make run` has none (both pictures came
# out as the same default view), so this runs under `openroad -gui` with
# QT_QPA_PLATFORM=offscreen, as the routed pictures do.
image-corr:
	mkdir -p $(CORR_BUILD)/reports
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CORR_BUILD)/$(CORR_IMAGE_SOURCE).odb IMAGE_STAGE=place IMAGE_WIDTH=1200 \
	    IMAGE_OUT=$(CORR_BUILD)/reports/$(CORR_IMAGE_SOURCE) \
	    taskset -c $(CORR_CPUS) openroad -no_splash -gui flow/common/image.tcl
