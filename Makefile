# ----------------------------------------------------------------------------
# Makefile  Ulexite-PRACH build, checks and hand-off views
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
NUM_CORES  ?= 8
PYTHON     ?= python3

export BUILD NUM_CORES

.PHONY: all tables cases macro-libs bench-top bench-corr early-corr early-top floorplan-check-corr ci

all: views-corr eco-top

# ----------------------------------------------------------------------------
# Generated sources
# ----------------------------------------------------------------------------
tables:
	$(PYTHON) scripts/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off reads these memory views from build/, whatever BUILD names.
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS  = $(MACRO_NAMES:%=build/macro_libs/%.lib)

macro-libs: $(MACRO_LIBS)

$(MACRO_LIBS) &: scripts/macro_power_lib.py
	$(PYTHON) scripts/macro_power_lib.py --platform $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --out build/macro_libs $(MACRO_NAMES)

# ----------------------------------------------------------------------------
# Sign-off front end
# ----------------------------------------------------------------------------
# Each run takes BENCH_CORES jobs.
BENCH_CORES ?= $(NUM_CORES)

bench-top: macro-libs
	signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out $(BUILD)/signoff/bench_top

bench-corr: macro-libs
	signoff run signoff/prach_corr.toml --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out $(BUILD)/signoff/bench_corr

# CORR_PLACE_FROM names the target that brings the placed partition; an
# empty value takes the one in place.
CORR_PLACE_FROM ?= place-corr

early-corr: $(CORR_PLACE_FROM) macro-libs
	signoff run signoff/prach_corr.toml --early $(BUILD)/prach_corr/3_place.odb --out $(BUILD)/signoff/early_corr

# The top's early check reads the partition's placement abstract, since CI
# does not route the partition.
early-top: synth-top macro-libs
	signoff run signoff/prach_top.toml --early $(BUILD)/prach_top/1_2_yosys.v \
	    -D corr_views=build/prach_corr/abstract --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
floorplan-check-corr: $(CORR_PLACE_FROM)
	LEVEL=prach_corr ODB=$(BUILD)/prach_corr/3_place.odb CONFIG=flow/prach_corr/config.mk \
	    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------
# Sign-off's mutant survivors that no input sequence can show, each proved
# equivalent on its own module. Every proof file holds a task or a proof that
# must fail, which passes only when the counterexample is found.
PROOF_DIR   = $(BUILD)/mutant_proofs
PROOF_CPUS ?= 8
PROOF_RUN   = taskset -c $(PROOF_CPUS)

ACCUM_TASKS       = write_now slot_reset write_data
PROFILE_SUM_TASKS = column_0 column_1 column_2 column_3 column_free
CORR_TAGS_TASKS   = shared parity_free
ISOLATION_TASKS   = eight nine
RESET_SYNC_TASKS  = valid chain_0

.PHONY: mutant-proofs mutant-proof-reset-sync

mutant-proofs:
	mkdir -p $(PROOF_DIR)
	for task in $(ACCUM_TASKS); do \
	    $(PROOF_RUN) sby -f -d $(PROOF_DIR)/accum_$$task scripts/mutant_proofs/accum_mutants.sby $$task > /dev/null \
	        || { tail -20 $(PROOF_DIR)/accum_$$task/logfile.txt; exit 1; }; \
	done
	for task in $(CORR_TAGS_TASKS); do \
	    $(PROOF_RUN) sby -f -d $(PROOF_DIR)/corr_tags_$$task scripts/mutant_proofs/corr_tags.sby $$task > /dev/null \
	        || { tail -20 $(PROOF_DIR)/corr_tags_$$task/logfile.txt; exit 1; }; \
	done
	for task in $(PROFILE_SUM_TASKS); do \
	    $(PROOF_RUN) sby -f -d $(PROOF_DIR)/profile_sum_$$task scripts/mutant_proofs/profile_sum_mutants.sby $$task > /dev/null \
	        || { tail -20 $(PROOF_DIR)/profile_sum_$$task/logfile.txt; exit 1; }; \
	done
	$(PROOF_RUN) yosys -q -l $(PROOF_DIR)/fanout_mutants.log scripts/mutant_proofs/fanout_mutants.ys > /dev/null 2>&1 \
	    || { tail -20 $(PROOF_DIR)/fanout_mutants.log; exit 1; }
	for task in $(ISOLATION_TASKS); do \
	    $(PROOF_RUN) sby -f -d $(PROOF_DIR)/reset_window_$$task scripts/mutant_proofs/reset_sync_window.sby $$task > /dev/null \
	        || { tail -20 $(PROOF_DIR)/reset_window_$$task/logfile.txt; exit 1; }; \
	done
	$(PROOF_RUN) yosys -q -l $(PROOF_DIR)/reset_sync_inputs.log scripts/mutant_proofs/reset_sync_inputs.ys > /dev/null 2>&1 \
	    || { tail -20 $(PROOF_DIR)/reset_sync_inputs.log; exit 1; }
	@echo "mutant proofs PASS"

# Mutant 24 of the top at the partition's clamped outputs. Its proof ends
# undecided at the 900 s time-out, so the target stands outside CI and make
# signoff as an open item.
mutant-proof-reset-sync:
	mkdir -p $(PROOF_DIR)
	for task in $(RESET_SYNC_TASKS); do \
	    $(PROOF_RUN) sby -f -d $(PROOF_DIR)/reset_sync_$$task scripts/mutant_proofs/reset_sync_mutant.sby $$task > /dev/null \
	        || { tail -20 $(PROOF_DIR)/reset_sync_$$task/logfile.txt; exit 1; }; \
	done
	@echo "mutant 24 proof PASS"

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Every level from RTL to GDS, then the sign-off command and the project's own
# checks on the final databases. The partition is built and its views written
# first. Then the partition's checks run beside the top's flow, and once the
# top's ECO has ended, four groups run side by side on cores of their own:
# the top's sign-off run with the maps and figures that follow it, the two
# netlist simulations, flat timing, and the shorter checks. Each group runs
# one step at a time. The IR maps read the power that the top's sign-off run
# writes, and check-upf reads the synthesized top, so both follow the top's
# flow. Each step runs even after another failed; build/signoff/summary.txt
# lists every step with its result.
SIGNOFF_CORR_STEPS   = signoff-corr scan-final-corr xcheck
SIGNOFF_TOP_RUN      = signoff-top ir-maps layout-figures
SIGNOFF_TOP_SIMS     = bist-final-sim power-cycle-sim
SIGNOFF_TOP_CHECKS   = scan-final-top nested-final-top copies-final-top check-upf mutant-proofs
SIGNOFF_STEPS        = views-corr eco-top $(SIGNOFF_CORR_STEPS) $(SIGNOFF_TOP_RUN) $(SIGNOFF_TOP_SIMS) \
                       flat-timing $(SIGNOFF_TOP_CHECKS)

.PHONY: signoff signoff-corr signoff-top scan-final-corr scan-final-top nested-final-top
.PHONY: copies-final-top signoff-branch-corr signoff-branch-top signoff-top-run signoff-top-checks

signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/summary.txt
	$(MAKE) --no-print-directory macro-libs
	-$(MAKE) --no-print-directory step-views-corr
	-$(MAKE) --no-print-directory -k -j 2 signoff-branch-corr signoff-branch-top
	@cat $(BUILD)/signoff/summary.txt
	@! grep -q FAIL $(BUILD)/signoff/summary.txt

signoff-branch-corr:
	-$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_CORR_STEPS:%=step-%)

signoff-branch-top:
	-$(MAKE) --no-print-directory -j1 step-eco-top
	-$(MAKE) --no-print-directory -k -j 5 signoff-top-run signoff-top-checks $(SIGNOFF_TOP_SIMS:%=step-%) \
	    step-flat-timing

signoff-top-run:
	-$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_TOP_RUN:%=step-%)

signoff-top-checks:
	-$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_TOP_CHECKS:%=step-%)

# The two simulations keep a core and a work folder each, since both build
# their netlists into NETSIM_WORK. Flat timing runs two sessions at a time.
step-bist-final-sim:   export NETSIM_CPUS = 9
step-bist-final-sim:   export NETSIM_WORK = $(abspath $(BUILD))/checks/netlist_sim_bist
step-power-cycle-sim:  export NETSIM_CPUS = 10
step-power-cycle-sim:  export NETSIM_WORK = $(abspath $(BUILD))/checks/netlist_sim_power
step-flat-timing:      export FLAT_CPUS   = 13-14
step-flat-timing:      export FLAT_JOBS   = 2

# The partition's run is repeated only when its layout or a source that the
# run reads is newer than its report, since it takes about 25 minutes.
CORR_SIGNOFF_REPORT = $(BUILD)/signoff/prach_corr/report.json
CORR_SIGNOFF_INPUTS = $(BUILD)/prach_corr/6_final.odb $(BUILD)/prach_corr/6_final.gds \
                      signoff/prach_corr.toml signoff/prach_corr.limits.toml signoff/pending \
                      designs/prach_corr.json constraints/prach_corr.sdc $(MACRO_LIBS) \
                      $(wildcard rtl/*.v rtl/*.vh rtl/models/*.v rtl/macros/*.v tb/*.sv tb/*.svh tb/models/*.v tb/models/*.sv tb/cells/*.v tests/cases/*/*)

# The partition's run keeps the partition flow's cores; SIGNOFF_CPUS moves it.
SIGNOFF_CPUS ?= 0-7

$(CORR_SIGNOFF_REPORT): $(CORR_SIGNOFF_INPUTS)
	-taskset -c $(SIGNOFF_CPUS) signoff run signoff/prach_corr.toml -j $(NUM_CORES) --out $(BUILD)/signoff/prach_corr

signoff-corr: views-corr
	$(MAKE) --no-print-directory $(CORR_SIGNOFF_REPORT)
	grep -q '"verdict": "PASS"' $(CORR_SIGNOFF_REPORT)

# The top's run starts after the top's flow has freed its cores, and leaves
# core 8 to the shorter checks, 9 and 10 to the simulations and 13 and 14 to
# flat timing.
SIGNOFF_TOP_CPUS ?= 0-7,11-12
SIGNOFF_TOP_JOBS ?= 10

signoff-top: eco-top macro-libs
	taskset -c $(SIGNOFF_TOP_CPUS) signoff run signoff/prach_top.toml -j $(SIGNOFF_TOP_JOBS) \
	    --out $(BUILD)/signoff/prach_top

scan-final-corr: final-corr
	$(MAKE) --no-print-directory scan-shift-corr SCAN_ODB_corr=$(abspath $(BUILD))/prach_corr/6_final.odb

scan-final-top: eco-top
	$(MAKE) --no-print-directory scan-shift-top SCAN_ODB_top=$(abspath $(BUILD))/prach_top/eco/6_final.odb

nested-final-top: eco-top
	$(MAKE) --no-print-directory nested-black-box-top

copies-final-top: eco-top
	$(MAKE) --no-print-directory broadcast-copies-top COPIES_NETLIST=$(abspath $(BUILD))/prach_top/eco/6_final.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The steps run side by side, each into its own log in $(BUILD)/ci; the logs
# are printed in this order at the end, then summary.txt. The partition is
# placed once for the three checks that read it, and the broadcast copy
# check waits for the top's synthesis in early-top. The flow and the checks
# keep their cores (CORR_CPUS, TOP_CPUS, CHECK_CPUS) and the two sign-off
# runs take CI_BENCH_CORES jobs each. The power-intent check maps the top
# RTL, as in a fresh clone, since the top's synthesis runs beside it.
CI_STEPS       = bench-top bench-corr place-corr early-corr floorplan-check-corr early-top \
                 broadcast-copies-top check-upf xcheck mutant-proofs
CI_BENCH_CORES ?= 7

ci:
	mkdir -p $(BUILD)/ci
	rm -f $(BUILD)/ci/summary.txt
	$(MAKE) --no-print-directory macro-libs
	-$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEPS:%=step-%) STEP_DIR=$(BUILD)/ci \
	    CORR_PLACE_FROM= BENCH_CORES=$(CI_BENCH_CORES) UPF_TOP_ODB=
	@for step in $(CI_STEPS); do echo "---- $$step"; cat $(BUILD)/ci/$$step.log 2> /dev/null || echo "not run"; done
	@cat $(BUILD)/ci/summary.txt
	@test $$(grep -c PASS $(BUILD)/ci/summary.txt) -eq $(words $(CI_STEPS))

step-early-corr step-floorplan-check-corr step-early-top: | step-place-corr
step-broadcast-copies-top: | step-early-top

# ----------------------------------------------------------------------------
# Logged steps
# ----------------------------------------------------------------------------
# Each step's output goes to STEP_DIR/STEP.log and its result and time to
# STEP_DIR/summary.txt. The step's own make runs one job at a time, so that
# the ORFS flow inside it stays serial when steps run side by side.
STEP_DIR ?= $(BUILD)/signoff
STEPS     = $(sort $(SIGNOFF_STEPS) $(CI_STEPS))

.PHONY: $(STEPS:%=step-%)

$(STEPS:%=step-%): step-%:
	@mkdir -p $(STEP_DIR); start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > $(STEP_DIR)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-18s %s  %5d s\n' $* $$result $$(( $$(date +%s) - start )) >> $(STEP_DIR)/summary.txt; \
	test $$result = PASS

# ----------------------------------------------------------------------------
# Flow rules by level
# ----------------------------------------------------------------------------
-include flow/prach_corr/rules.mk
-include flow/prach_top/rules.mk
-include flow/checks.mk
-include flow/prach_corr/backend_rules.mk
-include flow/prach_corr/ir_rules.mk
-include flow/flat_timing.mk
-include flow/netlist_sim.mk
-include flow/figures.mk
-include flow/handoff.mk
