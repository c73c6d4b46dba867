# ----------------------------------------------------------------------------
# flat_timing.mk  flat timing of the top across the partitions
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLAT_BUILD := $(abspath $(BUILD))/flat_timing

# One sta thread a session on fixed cores; FLAT_CPUS moves them and FLAT_JOBS
# sets how many sessions run at once.
FLAT_CPUS ?= 8
FLAT_JOBS ?= 1

.PHONY: flat-timing flat-timing-runs clean-flat-timing

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Final databases only. The rules below depend on these files and never on
# the flow targets that write them, so a flat run rebuilds no level.
FLAT_TOP_NETLIST  ?= $(abspath $(BUILD))/prach_top/eco/6_final.v
FLAT_TOP_SPEF     ?= $(abspath $(BUILD))/prach_top/eco/6_final.spef
FLAT_CORR_NETLIST ?= $(abspath $(BUILD))/prach_corr/6_final.v
FLAT_CORR_SPEF    ?= $(abspath $(BUILD))/prach_corr/6_final.spef
FLAT_SDC          ?= $(abspath constraints/prach_top.sdc)
FLAT_CORR_SDC     ?= $(abspath constraints/prach_corr.sdc)
FLAT_SCRIPT       := $(abspath scripts/flat_timing.tcl)
FLAT_PARTITIONS   := u_corr0 u_corr1 u_corr2 u_corr3 u_corr4 u_corr5 u_corr6 u_corr7

# Kit Liberty of the three flavors that both levels use, and the memories'
# typical view, the only one shipped.
FLAT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(FLAT_LIB_DIR)/$(macro).lib)
flat_kit_libs    = $(foreach vt,L R SL,$(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                       $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                                       $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                       $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                                       $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
FLAT_LIBERTY_slow := $(call flat_kit_libs,SS) $(FLAT_MACRO_LIBS)
FLAT_LIBERTY_fast := $(call flat_kit_libs,FF) $(FLAT_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A clock slower than these fails the run; a faster one shows in the slack.
FLAT_PERIODS_func    := clk  941 axil_clk 1882
FLAT_PERIODS_capture := clk  941 axil_clk 1882
FLAT_PERIODS_mbist   := clk  941 axil_clk 1882
FLAT_PERIODS_shift   := clk 5000 axil_clk 5000

# Register arrival against the top's mean, 5% of each clock's functional
# period in every mode, since the tree is the same in all of them.
FLAT_OFFSET_LIMITS := clk 47 axil_clk 94

# Unannotated drivers allowed over the whole flat design.
FLAT_UNANNOTATED_LIMIT ?= 0

FLAT_PATH_COUNT ?= 3

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One sta session for each mode and corner. A run leaves its report and
# figures either way and its .pass stamp only when every check passes, so a
# failed run is repeated by the next make.
FLAT_MODES   := func capture mbist shift
FLAT_CORNERS := slow fast
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_PASSES  := $(FLAT_RUNS:%=$(FLAT_BUILD)/%.pass)

# Missing inputs are left out of the prerequisites, so the script runs and
# reports them rather than make.
FLAT_INPUTS := $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_CORR_NETLIST) $(FLAT_CORR_SPEF) \
                          $(FLAT_SDC) $(FLAT_CORR_SDC) /opt/signoff/sdc.tcl) $(FLAT_SCRIPT)

flat_mode   = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

# sta reads its command file as it goes, so each run takes its own copy of
# the script, and an edit during a run cannot reach it.
$(FLAT_BUILD)/%.pass: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $@
	@cp $(FLAT_SCRIPT) $(FLAT_BUILD)/$*.tcl
	@echo "flat timing $(flat_mode) $(flat_corner): $(FLAT_BUILD)/$*.txt"
	@start=$$(date +%s); \
	FLAT_MODE=$(flat_mode) \
	FLAT_CORNER=$(flat_corner) \
	FLAT_LIBERTY='$(FLAT_LIBERTY_$(flat_corner))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
	FLAT_CORR_SPEF=$(FLAT_CORR_SPEF) \
	FLAT_PARTITIONS='$(FLAT_PARTITIONS)' \
	FLAT_SDC=$(FLAT_SDC) \
	FLAT_CORR_SDC=$(FLAT_CORR_SDC) \
	FLAT_PERIODS='$(FLAT_PERIODS_$(flat_mode))' \
	FLAT_OFFSET_LIMITS='$(FLAT_OFFSET_LIMITS)' \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
	FLAT_REPORT=$(FLAT_BUILD)/$*.txt \
	FLAT_FIGURES=$(FLAT_BUILD)/$*.fig \
	taskset -c $(FLAT_CPUS) sta -no_init -no_splash -threads 1 -exit $(FLAT_BUILD)/$*.tcl \
	    > $(FLAT_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "run_seconds $$(( $$(date +%s) - start ))" >> $(FLAT_BUILD)/$*.fig; \
	if [ $$status -ne 0 ]; then \
	    grep -E '^(FAIL|RESULT|Error)' $(FLAT_BUILD)/$*.txt $(FLAT_BUILD)/$*.log | head -20; \
	    exit 1; \
	fi
	@touch $@

flat-timing-runs: $(FLAT_PASSES)

# Every run goes ahead when one fails, and the table shows them all.
flat-timing:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) flat-timing-runs || status=1; \
	tclsh scripts/flat_timing/summary.tcl $(FLAT_BUILD) $(FLAT_RUNS) || status=1; \
	exit $$status

clean-flat-timing:
	rm -rf $(FLAT_BUILD)
