# ----------------------------------------------------------------------------
# backend_rules.mk  clock tree, routing, final and views of prach_corr
# ----------------------------------------------------------------------------

# Every stage from the clock tree on runs with the slow and fast corners
# (backend.mk). CORR_BACKEND_FROM names the target that brings the placed
# database; an empty value starts from the one in place.
CORR_BACKEND_ORFS  = $(CORR_ORFS) CORR_BACKEND=1
CORR_BACKEND_FROM ?= place-corr
CORR_VIEWS         = $(CORR_BUILD)/views
CORR_CORNERS       = WC TC BC

.PHONY: cts-corr grt-corr route-corr final-corr views-corr clock-corr image-route-corr

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts-corr: $(CORR_BACKEND_FROM)
	$(CORR_BACKEND_ORFS) cts
	$(MAKE) --no-print-directory clock-corr CLOCK_STEM=4_cts

# Insertion delay and clock slew, one session for each corner, written again
# only when the database is newer. After the final report the extracted
# parasitics are read.
CLOCK_STEM    ?= 4_cts
CLOCK_REPORTS  = $(foreach c,$(CORR_CORNERS),$(CORR_BUILD)/reports/$(CLOCK_STEM)_$(c)_summary.txt)

clock-corr: $(CLOCK_REPORTS)
	cat $^

$(CORR_BUILD)/reports/4_cts_%_summary.txt: $(CORR_BUILD)/4_cts.odb
	$(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=4_cts_clock_$* CLOCK_CORNER=$* CLOCK_STEM=4_cts \
	    CLOCK_ODB=$(CORR_BUILD)/4_cts.odb CLOCK_SPEF=

$(CORR_BUILD)/reports/6_final_%_summary.txt: $(CORR_BUILD)/6_final.odb $(CORR_BUILD)/6_final.spef
	$(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=6_final_clock_$* CLOCK_CORNER=$* CLOCK_STEM=6_final \
	    CLOCK_ODB=$(CORR_BUILD)/6_final.odb CLOCK_SPEF=$(CORR_BUILD)/6_final.spef

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global route is judged on its own (overflow and slack) before the
# detailed router starts.
grt-corr: cts-corr
	$(CORR_BACKEND_ORFS) grt
	grep -A12 "Final congestion report" $(CORR_BUILD)/logs/5_1_grt.log | tail -12

route-corr: grt-corr
	$(CORR_BACKEND_ORFS) route

# ----------------------------------------------------------------------------
# Fill, final report and GDS
# ----------------------------------------------------------------------------
final-corr: route-corr
	$(CORR_BACKEND_ORFS) finish
	$(MAKE) --no-print-directory clock-corr CLOCK_STEM=6_final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are written again only when the final database, its SPEF or the
# writer is newer than the last of them, so that an up-to-date partition does
# not start the top's flow over.
CORR_VIEW_INPUTS = $(CORR_BUILD)/6_final.odb $(CORR_BUILD)/6_final.spef flow/prach_corr/views_write.tcl

views-corr: final-corr
	mkdir -p $(CORR_VIEWS)
	for input in $(CORR_VIEW_INPUTS); do \
	    test $(CORR_VIEWS)/prach_corr.sdc -nt $$input || stale=1; \
	done; \
	if [ -n "$$stale" ]; then \
	    for corner in $(CORR_CORNERS); do \
	        $(CORR_ORFS) run RUN_SCRIPT=$(abspath flow/prach_corr/views_write.tcl) \
	            RUN_LOG_NAME_STEM=views_$$corner \
	            VIEWS_ODB=$(CORR_BUILD)/6_final.odb \
	            VIEWS_SPEF=$(CORR_BUILD)/6_final.spef \
	            VIEWS_CORNER=$$corner VIEWS_OUT=$(CORR_VIEWS) || exit 1; \
	    done; \
	    cp $(CORR_BUILD)/6_final.sdc $(CORR_VIEWS)/prach_corr.sdc; \
	fi
	$(MAKE) --no-print-directory $(CORR_VIEWS)/prach_corr.gds $(CORR_VIEWS)/prach_corr.v
	ls -l $(CORR_VIEWS)

# Each copy follows its own source, so that the GDS that the top merges is
# always the one the partition's sign-off run judged.
$(CORR_VIEWS)/prach_corr.gds: $(CORR_BUILD)/6_final.gds
	cp $< $@

$(CORR_VIEWS)/prach_corr.v: $(CORR_BUILD)/6_final.v
	cp $< $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Reduced to 64 colours, which keeps it near 100 kB.
CORR_ROUTE_IMAGE ?= $(CORR_BUILD)/reports/6_final_route.png

image-route-corr:
	mkdir -p $(CORR_BUILD)/reports
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CORR_BUILD)/6_final.odb IMAGE_STAGE=route IMAGE_WIDTH=700 \
	    IMAGE_OUT=$(CORR_BUILD)/reports/6_final_route_full \
	    taskset -c $(CORR_CPUS) openroad -no_splash -gui flow/common/image.tcl
	convert $(CORR_BUILD)/reports/6_final_route_full.png -colors 64 PNG8:$(CORR_ROUTE_IMAGE)
