# ----------------------------------------------------------------------------
# eco.mk  Functional ECO copies and their partition bench
# ----------------------------------------------------------------------------

PYTHON ?= python3

# The bench runs on cores of its own; ECO_CPUS moves it, ECO_JOBS sets how
# many simulations run side by side.
ECO_CPUS ?= 12-14
ECO_JOBS ?= 3
ECO_RUN   = taskset -c $(ECO_CPUS)

.PHONY: eco-rtl-corr eco-bench-corr eco-bench-build

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# rtl/, tb/, constraints/ and flow/ of the release are copied and every
# patch of the ECO applied in name order. Only files whose content changed
# are written into the copy, so that the patched synthesis and what follows
# it run again only on a real change. A hunk that needs fuzz or an offset
# fails like a rejected one, since each patch is written against this
# release's files.
ECO_NAME    ?= rr03
ECO_PATCHES ?= $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_TREE    ?= $(abspath $(BUILD))/eco/$(ECO_NAME)

eco-rtl-corr:
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl-corr: no patch in eco/$(ECO_NAME)"; exit 1; }
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	cp -r rtl tb constraints flow $(ECO_TREE).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    grep -q '^@@ ' $$patch || { echo "eco-rtl-corr: $$patch holds no hunk"; exit 1; }; \
	    output=$$(patch -d $(ECO_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        < $$patch 2>&1); status=$$?; echo "$$output"; \
	    if [ $$status -ne 0 ] || echo "$$output" | grep -q -i 'offset\|fuzz\|fail\|reject\|ignor\|skip'; then \
	        echo "eco-rtl-corr: $$patch does not apply cleanly"; exit 1; \
	    fi; \
	    for file in $$(sed -n 's|^+++ b/||p' $$patch); do \
	        ! cmp -s $$file $(ECO_TREE).new/$$file || { echo "eco-rtl-corr: $$patch leaves $$file unchanged"; exit 1; }; \
	    done; \
	done
	@find $(ECO_TREE).new -name '*.rej' -o -name '*.orig' | grep . && { echo "eco-rtl-corr: rejected hunks"; exit 1; } || true
	mkdir -p $(ECO_TREE)
	rsync -r --checksum --delete $(addprefix $(ECO_TREE).new/,rtl tb constraints flow) $(ECO_TREE)/
	rm -rf $(ECO_TREE).new
	@echo "eco-rtl-corr: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"

# ----------------------------------------------------------------------------
# Partition bench on the patched copy
# ----------------------------------------------------------------------------
# Built as sign-off builds the partition-alone bench: Verilator with its
# options, the design's files from designs/prach_corr.json and the bench
# models of the memories ahead of the port stubs. Each run gets sign-off's
# simulator seed, clock period and limits. Line coverage is left out.
ECO_BENCH_DIR   = $(ECO_TREE)/bench
ECO_DESIGN      = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/prach_corr.json)
ECO_MODELS      = $(MACRO_NAMES:%=tb/models/%.v)
ECO_PERIOD_NS  ?= 0.941
ECO_TIMEOUT    ?= 600

# The restart runs simulate up to about 2,110 us, past the bench's default
# watchdog of 200 us.
ECO_WATCHDOG_US ?= 4000

ECO_VERILATOR_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                      --cc --main --exe --prefix Vbench --top-module prach_corr_tb -o bench \
                      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# The sign-off runs, then the restart runs of the ECO, each as test.seedN
ECO_SEEDS_RESTART  = 1 2 3 4 5 6 7 8 9 10
ECO_RESTART_TESTS  = bist_restart_element bist_restart_check bist_restart_twice bist_restart_fault \
                     bist_restart_reset bist_restart_held bist_restart_leak bist_restart_coupling \
                     bist_restart_done
ECO_BENCH_RUNS     = framing.seed1 framing.seed2 reset.seed3 bist.seed4 \
                     $(ECO_SEEDS_RESTART:%=bist_restart.seed%) \
                     $(foreach test,$(ECO_RESTART_TESTS),$(test).seed1 $(test).seed2)

eco-bench-build:
	@test -d $(ECO_TREE)/rtl || { echo "eco-bench-build: no patched copy in $(ECO_TREE)"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	@for model in $(ECO_MODELS); do \
	    printf '`default_nettype wire\n`timescale 1ns/1ps\n`include "%s"\n' $(ECO_TREE)/$$model; \
	done > $(ECO_BENCH_DIR)/models.sv
	cd $(ECO_TREE) && $(ECO_RUN) verilator $(ECO_VERILATOR_FLAGS) --Mdir $(ECO_BENCH_DIR)/obj \
	    -I$(ECO_TREE)/tb -I$(ECO_TREE)/rtl -I$(ECO_TREE)/rtl/macros -I$(ECO_TREE)/tb/cells -I$(ECO_TREE) \
	    tb/prach_tb_memory.sv $(ECO_BENCH_DIR)/models.sv $(ECO_DESIGN) tb/prach_corr_tb.sv \
	    > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	$(ECO_RUN) $(MAKE) -s -C $(ECO_BENCH_DIR)/obj -f Vbench.mk -j $(ECO_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    > $(ECO_BENCH_DIR)/compile.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/compile.log; exit 1; }
	@test -x $(ECO_BENCH_DIR)/obj/bench || { echo "eco-bench-build: no bench executable"; exit 1; }

# A run passes only with exit status 0 and BENCH PASS as its last bench line.
# Its line in summary.txt gives the result and the wall-clock seconds.
ECO_RUN_TARGETS = $(ECO_BENCH_RUNS:%=eco-run-%)

.PHONY: $(ECO_RUN_TARGETS)

$(ECO_RUN_TARGETS): eco-run-%:
	@log=$(ECO_BENCH_DIR)/$*.log; start=$$(date +%s%N); \
	cd $(ECO_TREE) && timeout $(ECO_TIMEOUT) $(ECO_RUN) \
	    prlimit --fsize=50000000 --core=0 --stack=1000000000 $(ECO_BENCH_DIR)/obj/bench \
	    +verilator+seed+1 +test=$(word 1,$(subst ., ,$*)) +seed=$(subst seed,,$(word 2,$(subst ., ,$*))) \
	    +period_ns=$(ECO_PERIOD_NS) \
	    $(if $(filter $(word 1,$(subst ., ,$*)),$(ECO_RESTART_TESTS)),+watchdog_us=$(ECO_WATCHDOG_US)) \
	    > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    result=PASS; else result=FAIL; fi; \
	line=$$(printf '%-28s %s  %5.1f s  %s' $* $$result $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 \
	    "$$(grep -m1 '^checks ' $$log || echo "exit status $$status")"); \
	echo "$$line"; echo "$$line" >> $(ECO_BENCH_DIR)/summary.txt; \
	test $$result = PASS

eco-bench-corr: eco-rtl-corr
	$(MAKE) --no-print-directory eco-bench-build
	rm -f $(ECO_BENCH_DIR)/summary.txt
	-$(MAKE) --no-print-directory -k -j $(ECO_JOBS) $(ECO_RUN_TARGETS)
	@sort -o $(ECO_BENCH_DIR)/summary.txt $(ECO_BENCH_DIR)/summary.txt
	@echo "---- $(ECO_BENCH_DIR)/summary.txt"; cat $(ECO_BENCH_DIR)/summary.txt
	@test $$(grep -c ' PASS ' $(ECO_BENCH_DIR)/summary.txt) -eq $(words $(ECO_BENCH_RUNS)) \
	    || { echo "eco-bench-corr: FAIL, $(words $(ECO_BENCH_RUNS)) runs expected to pass"; exit 1; }
	@echo "eco-bench-corr: PASS, $(words $(ECO_BENCH_RUNS)) runs"

# ----------------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------------
# The partition's own synthesis, run on the patched copy with the release's
# settings, since the copy holds flow/ and constraints/ too. Its netlist is
# the ECO's files.synth.
ECO_SYNTH       = $(ECO_TREE)/prach_corr
ECO_SYNTH_CPUS ?= 0-7
ECO_SYNTH_ORFS  = taskset -c $(ECO_SYNTH_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(ECO_TREE)/flow/prach_corr/config.mk \
	WORK_HOME=$(ECO_SYNTH) \
	RESULTS_DIR=$(ECO_SYNTH) \
	LOG_DIR=$(ECO_SYNTH)/logs \
	REPORTS_DIR=$(ECO_SYNTH)/reports \
	OBJECTS_DIR=$(ECO_SYNTH)/objects \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(CORR_DONT_USE) SDF* *_ASAP7_75t_SL'

.PHONY: eco-synth-corr eco-plan-corr eco-corr eco-views-corr

eco-synth-corr: eco-rtl-corr
	$(ECO_SYNTH_ORFS) synth

# ----------------------------------------------------------------------------
# Cone plan
# ----------------------------------------------------------------------------
# Every module whose netlist differs from the release's synthesis is
# compared cone by cone. The plan is replaced only when its content
# changes, so that a new comparison alone does not start the ECO again.
ECO_PLAN      = $(ECO_TREE)/plan.json
ECO_PLAN_CPUS ?= 8
ECO_PLAN_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT, \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                $(foreach vt,LVT RVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco-plan-corr: eco-synth-corr
	$(MAKE) --no-print-directory $(ECO_TREE)/plan.done

$(ECO_TREE)/plan.done: $(CORR_BUILD)/1_2_yosys.v $(ECO_SYNTH)/1_2_yosys.v scripts/eco/cone_plan.py
	taskset -c $(ECO_PLAN_CPUS) $(PYTHON) scripts/eco/cone_plan.py --top prach_corr \
	    --old $(CORR_BUILD)/1_2_yosys.v --new $(ECO_SYNTH)/1_2_yosys.v \
	    $(addprefix --lib ,$(ECO_PLAN_LIBS)) --work $(ECO_TREE)/plan --plan $(ECO_PLAN).new
	cmp -s $(ECO_PLAN).new $(ECO_PLAN) || mv $(ECO_PLAN).new $(ECO_PLAN)
	rm -f $(ECO_PLAN).new
	touch $@

# ----------------------------------------------------------------------------
# ECO on the routed partition
# ----------------------------------------------------------------------------
# The release's final database and SDC are the start. eco_cones.tcl writes
# 5_route.odb of the ECO, and ORFS's final report and GDS steps follow as in
# the release, so the ECO's 6_final files have the release's form.
ECO_CORR_BUILD  = $(abspath $(BUILD))/prach_corr_eco
ECO_CORR_CPUS    ?= 0-7
ECO_CORR_THREADS ?= 8
ECO_CORR_ORFS   = taskset -c $(ECO_CORR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/prach_corr/config.mk) \
	WORK_HOME=$(ECO_CORR_BUILD) \
	RESULTS_DIR=$(ECO_CORR_BUILD) \
	LOG_DIR=$(ECO_CORR_BUILD)/logs \
	REPORTS_DIR=$(ECO_CORR_BUILD)/reports \
	OBJECTS_DIR=$(ECO_CORR_BUILD)/objects \
	NUM_CORES=$(ECO_CORR_THREADS) \
	DONT_USE_CELLS='$(CORR_DONT_USE)' \
	CORR_BACKEND=1

$(ECO_CORR_BUILD)/5_route.odb: $(CORR_BUILD)/6_final.odb $(CORR_BUILD)/6_final.sdc $(ECO_PLAN) \
                               flow/prach_corr/eco_cones.tcl
	mkdir -p $(ECO_CORR_BUILD)/logs $(ECO_CORR_BUILD)/reports
	cp $(CORR_BUILD)/6_final.odb $(ECO_CORR_BUILD)/eco_start.odb
	cp $(CORR_BUILD)/6_final.sdc $(ECO_CORR_BUILD)/eco_start.sdc
	rm -f $(ECO_CORR_BUILD)/eco_nets.txt
	for attempt in 1 2 3 4; do \
	    lines=$$(cat $(ECO_CORR_BUILD)/eco_nets.txt 2> /dev/null | wc -l); \
	    $(ECO_CORR_ORFS) run RUN_SCRIPT=$(abspath flow/prach_corr/eco_cones.tcl) RUN_LOG_NAME_STEM=5_eco_$$attempt \
	        ECO_START=eco_start ECO_PLAN=$(ECO_PLAN) ECO_REPORT=$(ECO_CORR_BUILD)/reports/eco.txt \
	        ECO_NETS=$(ECO_CORR_BUILD)/eco_nets.txt && break; \
	    test $$(cat $(ECO_CORR_BUILD)/eco_nets.txt 2> /dev/null | wc -l) -gt $$lines || exit 1; \
	    test $$attempt -lt 4 || exit 1; \
	done
	@test -f $@ || { echo "eco-corr: eco_cones.tcl wrote no database"; exit 1; }

$(ECO_CORR_BUILD)/6_final.odb: $(ECO_CORR_BUILD)/5_route.odb
	$(ECO_CORR_ORFS) do-finish
	$(ECO_CORR_ORFS) do-gds

eco-corr: eco-plan-corr
	$(MAKE) --no-print-directory $(ECO_CORR_BUILD)/6_final.odb
	awk '!/^(placed|added|removed|fill )/' $(ECO_CORR_BUILD)/reports/eco.txt
	cat $(ECO_CORR_BUILD)/reports/6_final_summary.txt

# ----------------------------------------------------------------------------
# Views of the ECO's partition
# ----------------------------------------------------------------------------
# As views-corr writes them for the release, one session a corner, so that
# each Liberty holds only its own corner's delays.
ECO_CORR_VIEWS = $(ECO_CORR_BUILD)/views

eco-views-corr: eco-corr
	mkdir -p $(ECO_CORR_VIEWS)
	for corner in $(CORR_CORNERS); do \
	    $(ECO_CORR_ORFS) run RUN_SCRIPT=$(abspath flow/prach_corr/views_write.tcl) \
	        RUN_LOG_NAME_STEM=views_$$corner \
	        VIEWS_ODB=$(ECO_CORR_BUILD)/6_final.odb \
	        VIEWS_SPEF=$(ECO_CORR_BUILD)/6_final.spef \
	        VIEWS_CORNER=$$corner VIEWS_OUT=$(ECO_CORR_VIEWS) || exit 1; \
	done
	cp $(ECO_CORR_BUILD)/6_final.sdc $(ECO_CORR_VIEWS)/prach_corr.sdc
	cp $(ECO_CORR_BUILD)/6_final.gds $(ECO_CORR_VIEWS)/prach_corr.gds
	cp $(ECO_CORR_BUILD)/6_final.v $(ECO_CORR_VIEWS)/prach_corr.v
	cmp -s $(ECO_CORR_VIEWS)/prach_corr.lef $(CORR_BUILD)/views/prach_corr.lef \
	    || { echo "eco-views-corr: the ECO's LEF differs from the release's"; exit 1; }
	ls -l $(ECO_CORR_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off of the ECO's partition
# ----------------------------------------------------------------------------
ECO_SIGNOFF_CPUS ?= 0-7
ECO_SIGNOFF_JOBS ?= 8

.PHONY: signoff-corr-eco

signoff-corr-eco: eco-views-corr macro-libs
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/prach_corr_eco.toml -j $(ECO_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/prach_corr_eco
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/prach_corr_eco/report.json
