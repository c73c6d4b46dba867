# ----------------------------------------------------------------------------
# checks.mk  Power intent, four-state, scan shift and netlist checks
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
CHECKS_BUILD := $(abspath $(BUILD))/checks

# Each check runs on one core; CHECK_CPUS moves it.
CHECK_CPUS ?= 8
CHECK_RUN   = taskset -c $(CHECK_CPUS)

.PHONY: check-upf xcheck scan-shift-corr scan-shift-top

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# On the synthesized top when it exists, otherwise on the top RTL mapped by
# Yosys around a black-box partition.
UPF_TOP_ODB ?= $(abspath $(BUILD))/prach_top/1_synth.odb
UPF_FILE    ?= upf/prach_top.upf
UPF_SUPPLY  ?= upf/prach_top_supply.upf
UPF_WORK    := $(CHECKS_BUILD)/upf

ifeq ($(wildcard $(UPF_TOP_ODB)),)
UPF_NETLIST := $(UPF_WORK)/prach_top_rtl.v
UPF_SOURCE  := UPF_NETLIST=$(UPF_NETLIST) UPF_PORTS=$(UPF_WORK)/prach_corr_ports.v
else
UPF_NETLIST :=
UPF_SOURCE  := UPF_ODB=$(UPF_TOP_ODB)
endif

$(UPF_WORK)/prach_top_rtl.v: $(wildcard rtl/*.v rtl/*.vh) scripts/check_upf_netlist.tcl
	mkdir -p $(UPF_WORK)
	PROJECT_ROOT=$(CURDIR) UPF_WORK=$(UPF_WORK) FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_RUN) yosys -q -l $(UPF_WORK)/netlist.log -c scripts/check_upf_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(UPF_WORK)/netlist.log; exit 1; }

check-upf: $(UPF_NETLIST)
	mkdir -p $(UPF_WORK)
	rm -f $(UPF_WORK)/check_upf.rpt
	env $(UPF_SOURCE) FLOW_HOME=$(FLOW_HOME) \
	    UPF_FILE=$(abspath $(UPF_FILE)) UPF_SUPPLY_FILE=$(abspath $(UPF_SUPPLY)) \
	    UPF_REPORT=$(UPF_WORK)/check_upf.rpt \
	    $(CHECK_RUN) openroad -no_init -no_splash -threads 1 -exit scripts/check_upf.tcl \
	    > $(UPF_WORK)/check_upf.log 2>&1; \
	status=$$?; cat $(UPF_WORK)/check_upf.rpt; exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chains as stitched after global placement: the database and its chain order
# file, the clocks that shift them, hardened blocks seen as ports only, and
# hardened blocks whose chains the level's chains run through, each as its
# master, its netlist and its chain order file.
SCAN_ODB_corr    ?= $(abspath $(BUILD))/prach_corr/3_place.odb
SCAN_ORDER_corr  ?= $(abspath $(BUILD))/prach_corr/scan_chains.txt
SCAN_CLOCKS_corr := clk
SCAN_STUBS_corr  :=
SCAN_BLOCKS_corr :=

# The top's scan_in[6:3] chains pass every partition, so the top is flushed
# with the final partition netlist under each of its eight instances.
SCAN_CORR_NETLIST ?= $(abspath $(BUILD))/prach_corr/6_final.v
SCAN_CORR_ORDER   ?= $(abspath $(BUILD))/prach_corr/scan_chains.txt

SCAN_ODB_top     ?= $(abspath $(BUILD))/prach_top/3_place.odb
SCAN_ORDER_top   ?= $(abspath $(BUILD))/prach_top/scan_chains.txt
SCAN_CLOCKS_top  := clk axil_clk
SCAN_STUBS_top   :=
SCAN_BLOCKS_top   = prach_corr $(SCAN_CORR_NETLIST) $(SCAN_CORR_ORDER)

# Bench: Verilator, with the cells rebuilt from their Liberty functions by
# cell_models.tcl. It builds with SCAN_JOBS jobs, which want as many cores
# in CHECK_CPUS, and the bench must end within SCAN_TIMEOUT seconds.
SCAN_SEED    ?= 1
SCAN_JOBS    ?= 1
SCAN_TIMEOUT ?= 1800

# Verilator has two states: an open link reads 0 instead of unknown, which
# the random streams still show. Its C++ is compiled at -O1 to keep the
# build short, since the bench itself runs for seconds.
SCAN_VERILATOR_FLAGS := --binary --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style \
                        -MAKEFLAGS OPT_FAST=-O1

scan-shift-corr scan-shift-top: scan-shift-%:
	@test -f $(SCAN_ODB_$*) || { echo "scan-shift-$*: no database $(SCAN_ODB_$*)"; exit 1; }
	@test -f $(SCAN_ORDER_$*) || { echo "scan-shift-$*: no chain order file $(SCAN_ORDER_$*)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/scan_$*
	rm -rf $(CHECKS_BUILD)/scan_$*/scan_shift.log $(CHECKS_BUILD)/scan_$*/scan_chains.vh \
	    $(CHECKS_BUILD)/scan_$*/cells.v $(CHECKS_BUILD)/scan_$*/obj_dir
	env SCAN_WORK=$(CHECKS_BUILD)/scan_$* SCAN_ODB=$(SCAN_ODB_$*) SCAN_ORDER=$(SCAN_ORDER_$*) \
	    SCAN_CLOCKS='$(SCAN_CLOCKS_$*)' SCAN_STUBS='$(SCAN_STUBS_$*)' SCAN_BLOCKS='$(SCAN_BLOCKS_$*)' \
	    $(CHECK_RUN) openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift/prepare.tcl \
	    > $(CHECKS_BUILD)/scan_$*/prepare.log 2>&1 || { tail -5 $(CHECKS_BUILD)/scan_$*/prepare.log; exit 1; }
	grep "^prepare.tcl: " $(CHECKS_BUILD)/scan_$*/prepare.log
	env FLOW_HOME=$(FLOW_HOME) SCAN_CELL_MODELS=$(CHECKS_BUILD)/scan_$*/cells.v \
	    $(CHECK_RUN) yosys -q -c scripts/scan_shift/cell_models.tcl \
	    > $(CHECKS_BUILD)/scan_$*/cell_models.log 2>&1 || { tail -5 $(CHECKS_BUILD)/scan_$*/cell_models.log; exit 1; }
	grep "^cell_models.tcl: " $(CHECKS_BUILD)/scan_$*/cell_models.log
	$(CHECK_RUN) verilator $(SCAN_VERILATOR_FLAGS) -j $(SCAN_JOBS) --top-module scan_shift_tb \
	    --Mdir $(CHECKS_BUILD)/scan_$*/obj_dir -o scan_shift -I$(CHECKS_BUILD)/scan_$* scripts/scan_shift/scan_shift_tb.v \
	    $(CHECKS_BUILD)/scan_$*/netlist.v $(CHECKS_BUILD)/scan_$*/blocks.v $(CHECKS_BUILD)/scan_$*/stubs.v \
	    $(wildcard rtl/models/*.v) $(CHECKS_BUILD)/scan_$*/cells.v > $(CHECKS_BUILD)/scan_$*/verilator.log 2>&1 \
	    || { grep -A3 "^%Error" $(CHECKS_BUILD)/scan_$*/verilator.log | head -20; tail -3 $(CHECKS_BUILD)/scan_$*/verilator.log; exit 1; }
	grep "^- Verilator: Walltime" $(CHECKS_BUILD)/scan_$*/verilator.log
	timeout $(SCAN_TIMEOUT) $(CHECK_RUN) $(CHECKS_BUILD)/scan_$*/obj_dir/scan_shift +seed=$(SCAN_SEED) \
	    > $(CHECKS_BUILD)/scan_$*/scan_shift.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/scan_$*/scan_shift.log; \
	test $$status -eq 0 || { echo "scan-shift-$*: bench exit status $$status"; exit 1; }
	grep -q "^SCAN SHIFT PASS" $(CHECKS_BUILD)/scan_$*/scan_shift.log

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------
XCHECK_RTL  ?= rtl
XCHECK_WORK := $(CHECKS_BUILD)/xcheck

xcheck:
	mkdir -p $(XCHECK_WORK)
	rm -f $(XCHECK_WORK)/xcheck.log
	$(CHECK_RUN) iverilog -g2012 -o $(XCHECK_WORK)/xcheck.vvp -s xcheck_tb -I $(XCHECK_RTL) \
	    scripts/xcheck/xcheck_tb.v $(wildcard $(XCHECK_RTL)/*.v $(XCHECK_RTL)/models/*.v) \
	    $(wildcard tb/cells/*.v)
	$(CHECK_RUN) vvp -n $(XCHECK_WORK)/xcheck.vvp | tee $(XCHECK_WORK)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_WORK)/xcheck.log

# ----------------------------------------------------------------------------
# Memories inside the top's partitions
# ----------------------------------------------------------------------------
# Stands in for the part of the top's DRC that sign-off cannot judge: it
# takes the kit memories as their LEF pins in the partition's run, but reads
# them empty inside the partition's GDS at the top (design review LR-09).
NESTED_TOP_GDS   ?= $(abspath $(BUILD))/prach_top/eco/6_final.gds
NESTED_BLOCK_GDS ?= $(abspath $(BUILD))/prach_corr/views/prach_corr.gds
NESTED_MEMORIES  := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

.PHONY: nested-black-box-top

nested-black-box-top:
	@test -f $(NESTED_TOP_GDS) || { echo "nested-black-box-top: no GDS $(NESTED_TOP_GDS)"; exit 1; }
	@test -f $(NESTED_BLOCK_GDS) || { echo "nested-black-box-top: no GDS $(NESTED_BLOCK_GDS)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/nested
	rm -f $(CHECKS_BUILD)/nested/report.txt
	$(CHECK_RUN) klayout -zz -rd top_gds=$(NESTED_TOP_GDS) -rd block_gds=$(NESTED_BLOCK_GDS) \
	    -rd block=prach_corr -rd black_boxes="$(NESTED_MEMORIES)" -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef \
	    -rd report=$(CHECKS_BUILD)/nested/report.txt -r scripts/nested_black_box_check.py \
	    > $(CHECKS_BUILD)/nested/check.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/nested/report.txt 2>/dev/null || tail -5 $(CHECKS_BUILD)/nested/check.log; exit $$status

# ----------------------------------------------------------------------------
# Tone broadcast copies
# ----------------------------------------------------------------------------
# Synthesis merges registers with the same inputs and once merged the half
# copies of the broadcast (design review LR-07), so every half and column
# copy that top_tone_fanout declares must stand in the netlist as its own flop.
COPIES_NETLIST ?= $(abspath $(BUILD))/prach_top/1_2_yosys.v
COPIES_RTL     := rtl/top_tone_fanout.v

.PHONY: broadcast-copies-top

broadcast-copies-top:
	@test -f $(COPIES_NETLIST) || { echo "broadcast-copies-top: no netlist $(COPIES_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/copies
	rm -f $(CHECKS_BUILD)/copies/report.txt
	$(CHECK_RUN) $(PYTHON) scripts/broadcast_copies_check.py --rtl $(COPIES_RTL) --netlist $(COPIES_NETLIST) \
	    --instance u_tone_fanout --partition prach_corr --report $(CHECKS_BUILD)/copies/report.txt \
	    > $(CHECKS_BUILD)/copies/check.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/copies/report.txt 2>/dev/null || tail -5 $(CHECKS_BUILD)/copies/check.log; exit $$status
