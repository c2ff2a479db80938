SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
FLOW_HOME ?= /opt/orfs/flow

# slow corner Liberty of the kit, the store macro last
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/fakeram_256x64.lib

# sources, as the design descriptions list them
PARTITION_RTL := $(shell python3 scripts/design_info.py files designs/ekf_partition.json)
TOP_RTL := $(shell python3 scripts/design_info.py files designs/ekf_top.json)
BENCH_TOP := $(shell python3 scripts/design_info.py bench-top designs/ekf_top.json)
BENCH_FILES := $(shell python3 scripts/design_info.py bench-files designs/ekf_top.json)
CORE_PERIOD_NS := 1.25

# the partition's parameters take their RTL defaults unless given here
PARTITION_PARAMETERS :=

PARTITION_NETLIST := $(BUILD)/synth/ekf_partition/ekf_partition.v
TOP_NETLIST := $(BUILD)/synth/ekf_top/ekf_top.v

include tools/tools.mk
include tools/survivors.mk
-include flow/layout.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk

LAYOUT_GOALS ?= $(if $(wildcard flow/layout.mk),layout)

.PHONY: all synth synth-units cases-check checks ci signoff

all: synth $(LAYOUT_GOALS)

synth: $(PARTITION_NETLIST) $(TOP_NETLIST)

# hierarchical cell counts of the partition for both pipeline counts
synth-units: $(BUILD)/synth/units_fma1/ekf_partition.v $(BUILD)/synth/units_fma2/ekf_partition.v

cases-check:
	python3 -m model.cases --out tests/cases --check
	python3 -m model.schedule --fma-count 1 --out rtl/ekf_microcode.sv --check

# the partition through global placement, as the layout flow names it
.PHONY: partition-placed
partition-placed: $(PARTITION_PLACED_DEF) $(PARTITION_PLACED_NETLIST)
	@test -n "$(PARTITION_PLACED_DEF)" -a -n "$(PARTITION_PLACED_NETLIST)" \
		|| { echo "the layout flow names no placed partition"; exit 1; }

# the project's own checks on what has been built
# The checks judge release 1.0 unless the CHECK_ variables name another build (eco/eco1/eco1.mk).
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_PARTITION_RUN = ekf_partition
CHECK_TOP_RUN = ekf_top
CHECK_PARTITION_DIR = $(PARTITION_DIR)
CHECK_TOP_DIR = $(TOP_DIR)
CHECK_PARTITION_NETLIST = $(PARTITION_NETLIST)
CHECK_TOP_NETLIST = $(TOP_NETLIST)
CHECK_TOP_RTL = $(TOP_RTL)
CHECK_PLACED_DEF = $(PARTITION_PLACED_DEF)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x64.lef
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CHECK_TARGETS := vt-share withdrawn-macro floorplan-check scan-check flat-timing clock-insertion ir-split \
	partition-utilization channel-check bypass scan-shift reset-x top-views-check survivor-proofs survivor-outputs
.PHONY: $(CHECK_TARGETS)

# every check runs, each in a make of its own with its result on a line, and the target fails if one
# did
checks:
	@$(MAKE) --no-print-directory check-list CHECK_LIST="$(CHECK_TARGETS)"

.PHONY: check-list
check-list:
	@status=0; \
	for check in $(CHECK_LIST); do \
		if $(MAKE) --no-print-directory $$check; then echo "check $$check: PASS"; \
		else echo "check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

vt-share: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	python3 scripts/vt_share.py --max-pct 32 $^ $(wildcard $(CHECK_PLACED_DEF))

# routed netlists, and the whole block with eight partitions
.PHONY: vt-share-routed instance-classes
vt-share-routed: $(CHECK_PARTITION_DIR)/final.v $(CHECK_TOP_DIR)/final.v
	python3 scripts/vt_share.py --max-pct 32 --whole "whole block" $(CHECK_PARTITION_DIR)/final.v:8 $(CHECK_TOP_DIR)/final.v

# placed instances of both levels by class
instance-classes:
	@mkdir -p $(CHECKS_DIR)/instances
	@for level in ekf_partition ekf_top; do \
		CHECK_ODB=$(BUILD)/$$level/final.odb CHECK_SYNTH_NETLIST=$(BUILD)/synth/$$level/$$level.v \
		CHECK_OUT=$(CHECKS_DIR)/instances/$$level.tsv $(CHECK_TCL) scripts/instance_classes.tcl \
			> $(CHECKS_DIR)/instances/$$level.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/instances/$$level.log; exit 1; }; \
	done
	python3 scripts/instance_table.py --partition $(CHECKS_DIR)/instances/ekf_partition.tsv --top $(CHECKS_DIR)/instances/ekf_top.tsv

withdrawn-macro:
	python3 scripts/check_withdrawn_macro.py $(BUILD)/synth $(BUILD)/ekf_partition $(BUILD)/ekf_top $(BUILD)/signoff \
		$(wildcard $(BUILD)/eco1 $(BUILD)/eco2)

floorplan-check:
	python3 scripts/check_floorplan.py floorplan $(CHECK_PLACED_DEF) --lef $(CELL_LEFS)

scan-check:
	python3 scripts/check_floorplan.py scan $(CHECK_PLACED_DEF)

# Flat timing and the clock tree take the netlists and parasitics of the last sign-off run of both
# levels. Until both exist they take the latest layout database of each level with wires estimated
# from the placement, the same file for both corners.
ROUTED_VIEWS = $(foreach run,$(CHECK_PARTITION_RUN) $(CHECK_TOP_RUN),$(addprefix $(SIGNOFF_DIR)/$(run)/,layout/final.v parasitics/SS.spef parasitics/FF.spef))
CTS_FILES := $(foreach level,ekf_partition ekf_top,$(BUILD)/$(level)/4_cts.odb)
LAYOUT_STEP ?= $(if $(filter-out $(wildcard $(CTS_FILES)),$(CTS_FILES)),3_place,4_cts)
CHECK_STAGE ?= $(if $(filter-out $(wildcard $(ROUTED_VIEWS)),$(ROUTED_VIEWS)),$(if $(filter 4_cts,$(LAYOUT_STEP)),cts,placed),routed)

ifeq ($(CHECK_STAGE),routed)
run_of = $(if $(filter ekf_partition,$(1)),$(CHECK_PARTITION_RUN),$(CHECK_TOP_RUN))
flat_netlist = $(SIGNOFF_DIR)/$(call run_of,$(1))/layout/final.v
flat_spef = $(SIGNOFF_DIR)/$(call run_of,$(1))/parasitics/$(2).spef
else
flat_netlist = $(CHECKS_DIR)/layout/$(1).v
flat_spef = $(CHECKS_DIR)/layout/$(1).spef
endif

# Layout files are inputs only, so that no check starts a layout step of its own.
.PHONY: flat-parasitics
flat-parasitics:
ifneq ($(CHECK_STAGE),routed)
	@mkdir -p $(CHECKS_DIR)/layout
	@echo "netlists and estimated parasitics from $(LAYOUT_STEP).odb of both levels"
	@for level in ekf_partition ekf_top; do \
		CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(BUILD)/$$level/$(LAYOUT_STEP).odb FLOW_HOME=$(FLOW_HOME) \
		CHECK_SPEF=$(CHECKS_DIR)/layout/$$level.spef CHECK_NETLIST=$(CHECKS_DIR)/layout/$$level.v \
		$(CHECK_TCL) scripts/estimate_spef.tcl > $(CHECKS_DIR)/layout/$$level.log 2>&1 \
			|| { tail -n 20 $(CHECKS_DIR)/layout/$$level.log; exit 1; }; \
	done
endif

# arguments: script, mode, corner, log
define flat_session
	@mkdir -p $(CHECKS_DIR)/flat
	@CHECK_LIBS="$(if $(filter FF,$(3)),$(FAST_LIBS),$(SLOW_LIBS))" CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	PARTITION_NETLIST=$(call flat_netlist,ekf_partition) TOP_NETLIST=$(call flat_netlist,ekf_top) \
	PARTITION_SPEF=$(call flat_spef,ekf_partition,$(3)) TOP_SPEF=$(call flat_spef,ekf_top,$(3)) \
	CHECK_OUT=$(CHECKS_DIR)/flat/$(2)_$(3) $(CHECK_TCL) $(1) > $(CHECKS_DIR)/flat/$(4).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|Error|      u_part)' $(CHECKS_DIR)/flat/$(4).log || tail -n 5 $(CHECKS_DIR)/flat/$(4).log; \
	test $$status -eq 0
endef

flat-timing: flat-parasitics
	@echo "flat timing on the $(CHECK_STAGE) layouts$(if $(filter routed,$(CHECK_STAGE)),, with parasitics estimated from the placement)"
	@failed=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			$(MAKE) --no-print-directory flat-timing-$$mode-$$corner CHECK_STAGE=$(CHECK_STAGE) LAYOUT_STEP=$(LAYOUT_STEP) \
				|| failed=1; \
		done; \
	done; \
	test $$failed -eq 0

flat-timing-%:
	$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$*)

# late arrivals at the slow corner with the functional constraints
clock-insertion: flat-parasitics
	@echo "clock insertion and skew on the $(CHECK_STAGE) layouts"
	$(call flat_session,scripts/clock_insertion.tcl,func,SS,clock_insertion)

# The drop of each level comes from its sign-off report. Until that exists, each level is estimated
# here on its placed layout, the top fed at the bump points of its sign-off configuration and each
# partition drawing the power that the partition's own estimate found.
IR_DIR := $(CHECKS_DIR)/ir

ir-split:
	@mkdir -p $(IR_DIR)
ifeq ($(wildcard $(SIGNOFF_DIR)/$(CHECK_PARTITION_RUN)/report.json $(SIGNOFF_DIR)/$(CHECK_TOP_RUN)/report.json),)
	CHECK_LIBS="$(TYPICAL_LIBS)" CHECK_ODB=$(PARTITION_DIR)/3_place.odb CHECK_SDC=constraints/ekf_partition.func.sdc MACRO_MW=1.5 \
		FLOW_HOME=$(FLOW_HOME) $(CHECK_TCL) scripts/ir_estimate.tcl > $(IR_DIR)/ekf_partition.log 2>&1 \
		|| { tail -n 20 $(IR_DIR)/ekf_partition.log; exit 1; }
	python3 scripts/ir_split.py sources signoff/ekf_top.toml $(IR_DIR)/sources
	CHECK_LIBS="$(TYPICAL_LIBS) $(PARTITION_DIR)/ekf_partition_SS.lib" CHECK_ODB=$(TOP_DIR)/3_place.odb \
		CHECK_SDC=constraints/ekf_top.func.sdc MACRO_MW=1.5 VSRC_DIR=$(IR_DIR)/sources FLOW_HOME=$(FLOW_HOME) \
		BLOCK_POWER_W=$$(awk '/^Total power/ {print $$4; exit}' $(IR_DIR)/ekf_partition.log) \
		$(CHECK_TCL) scripts/ir_estimate.tcl > $(IR_DIR)/ekf_top.log 2>&1 || { tail -n 20 $(IR_DIR)/ekf_top.log; exit 1; }
endif
	python3 scripts/ir_split.py judge --signoff $(SIGNOFF_DIR) --estimates $(IR_DIR) --runs $(CHECK_PARTITION_RUN) $(CHECK_TOP_RUN)

# the last layout of each level
PARTITION_LAST_DEF = $(firstword $(wildcard $(CHECK_PARTITION_DIR)/final.def) $(CHECK_PLACED_DEF))
TOP_LAST_DEF = $(firstword $(wildcard $(CHECK_TOP_DIR)/final.def) $(TOP_PLACED_DEF))

partition-utilization:
	python3 scripts/check_floorplan.py utilization $(PARTITION_LAST_DEF) --lef $(CELL_LEFS)

channel-check:
	python3 scripts/check_floorplan.py channels $(TOP_LAST_DEF) --lef $(CHECK_PARTITION_DIR)/ekf_partition.lef

# logic cells from the store macros to the record register on the routed partition, at most four
.PHONY: bypass
bypass: flow/ekf_partition/bypass.tcl flow/lib/bypass_report.tcl
	@mkdir -p $(CHECKS_DIR)/bypass
	@FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) LAYOUT_DIR=$(CHECK_PARTITION_DIR) $(CHECK_TCL) $< > $(CHECKS_DIR)/bypass/bypass.log 2>&1; \
	status=$$?; \
	echo "$(CHECK_PARTITION_DIR)/final.odb"; \
	grep -E '^(bypass|Error)' $(CHECKS_DIR)/bypass/bypass.log || tail -n 5 $(CHECKS_DIR)/bypass/bypass.log; \
	test $$status -eq 0

# shift through every chain of both levels, on the layouts' netlists with the kit's cell models
PARTITION_SCAN_ORDER = $(CHECK_PARTITION_DIR)/scan_chains.txt
TOP_SCAN_ORDER = $(CHECK_TOP_DIR)/scan_chain4.txt $(CHECK_TOP_DIR)/scan_chain5.txt
SCAN_NETLISTS = $(call flat_netlist,ekf_partition) $(call flat_netlist,ekf_top)

.PHONY: scan-shift-partition scan-shift-top reset-x-rtl reset-x-netlist
scan-shift:
	$(MAKE) --no-print-directory flat-parasitics scan-shift-partition scan-shift-top CHECK_STAGE=$(CHECK_STAGE) LAYOUT_STEP=$(LAYOUT_STEP)

scan-shift-partition:
	@mkdir -p $(CHECKS_DIR)/scan/ekf_partition
	python3 scripts/scan_chains.py partition --partition-chains $(PARTITION_SCAN_ORDER) --out $(CHECKS_DIR)/scan/ekf_partition/plusargs
	python3 scripts/netlist_files.py --cells $(CELL_MODELS) --out $(CHECKS_DIR)/scan/ekf_partition/files.f \
		--netlists $(word 1,$(SCAN_NETLISTS)) --models tb/models/fakeram_256x64.sv --bench scripts/scan_shift_tb.sv
	$(call check_sim,$(CHECKS_DIR)/scan/ekf_partition,scan_shift_tb,$(NETLIST_SIM_FLAGS) $$(cat $(CHECKS_DIR)/scan/ekf_partition/plusargs))

scan-shift-top:
	@mkdir -p $(CHECKS_DIR)/scan/ekf_top
	python3 scripts/scan_chains.py top --partition-chains $(PARTITION_SCAN_ORDER) --top-chains $(TOP_SCAN_ORDER) \
		--out $(CHECKS_DIR)/scan/ekf_top/plusargs
	python3 scripts/netlist_files.py --cells $(CELL_MODELS) --out $(CHECKS_DIR)/scan/ekf_top/files.f \
		--netlists $(SCAN_NETLISTS) --models tb/models/fakeram_256x64.sv --bench scripts/scan_shift_tb.sv
	$(call check_sim,$(CHECKS_DIR)/scan/ekf_top,scan_shift_tb,$(NETLIST_SIM_FLAGS) -DTOP_LEVEL $$(cat $(CHECKS_DIR)/scan/ekf_top/plusargs))

# four-state start of the top, RTL and synthesized netlist, each reset alone afterwards
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(CHECKS_DIR)/reset_x/rtl
	@printf '%s\n' $(CHECK_TOP_RTL) tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv scripts/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/rtl/files.f
	$(call check_sim,$(CHECKS_DIR)/reset_x/rtl,reset_x_tb,)

reset-x-netlist:
	python3 scripts/netlist_files.py --cells $(CELL_MODELS) --out $(CHECKS_DIR)/reset_x/netlist/files.f \
		--netlists $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) --models tb/models/fakeram_256x64.sv --bench scripts/reset_x_tb.sv
	$(call check_sim,$(CHECKS_DIR)/reset_x/netlist,reset_x_tb,$(NETLIST_SIM_FLAGS))

# the top's timing models against flat timing of both levels on the flow's extraction, corner by corner
# A model from another folder is checked with TOP_MODEL_DIR=FOLDER. The model comes from the same timer
# and parasitics, so only its table interpolation can differ, and 2 ps keeps that under a quarter of the
# top's hold slack at FF (+9.4 ps).
TOP_VIEW_DIR = $(CHECK_TOP_DIR)
TOP_MODEL_DIR ?= $(TOP_VIEW_DIR)
TOP_VIEW_CORNERS ?= SS TT FF
TOP_VIEW_TOLERANCE_PS := 2
VIEW_CHECK_DIR = $(CHECKS_DIR)/top_views

.PHONY: top-views-check
top-views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/top_views_check.py wrapper $(TOP_VIEW_DIR)/final.v $(VIEW_CHECK_DIR)/model.v
	@status=0; \
	for corner in $(TOP_VIEW_CORNERS); do \
		case $$corner in SS) libs="$(SLOW_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; *) libs="";; esac; \
		rm -f $(VIEW_CHECK_DIR)/layout_$$corner.txt $(VIEW_CHECK_DIR)/model_$$corner.txt; \
		CHECK_LIBS="$$libs" VIEW_SIDE=layout VIEW_OUT=$(VIEW_CHECK_DIR)/layout_$$corner.txt \
		VIEWS_SDC=$(TOP_VIEW_DIR)/views.func.sdc PARTITION_NETLIST=$(CHECK_PARTITION_DIR)/final.v \
		TOP_NETLIST=$(TOP_VIEW_DIR)/final.v PARTITION_SPEF=$(CHECK_PARTITION_DIR)/ekf_partition_$$corner.spef \
		TOP_SPEF=$(TOP_VIEW_DIR)/ekf_top_$$corner.spef \
		$(CHECK_TCL) scripts/top_views_check.tcl > $(VIEW_CHECK_DIR)/layout_$$corner.log 2>&1 \
			|| tail -n 5 $(VIEW_CHECK_DIR)/layout_$$corner.log; \
		CHECK_LIBS=$(TOP_MODEL_DIR)/ekf_top_$$corner.lib VIEW_SIDE=model VIEW_OUT=$(VIEW_CHECK_DIR)/model_$$corner.txt \
		VIEWS_SDC=$(TOP_VIEW_DIR)/views.func.sdc MODEL_WRAPPER=$(VIEW_CHECK_DIR)/model.v \
		$(CHECK_TCL) scripts/top_views_check.tcl > $(VIEW_CHECK_DIR)/model_$$corner.log 2>&1 \
			|| tail -n 5 $(VIEW_CHECK_DIR)/model_$$corner.log; \
		python3 scripts/top_views_check.py compare --corner $$corner --tolerance-ps $(TOP_VIEW_TOLERANCE_PS) \
			$(VIEW_CHECK_DIR)/layout_$$corner.txt $(VIEW_CHECK_DIR)/model_$$corner.txt || status=1; \
	done; \
	exit $$status

print-%:
	@echo $($*)

ci:
	bash .ci/run

# whole sign-off of release 1.0, ECO 1 and ECO 2, at most three runs at a time, each top after the
# partition run whose report its levels check and power read. Release 1.1's and 1.2's levels run with
# --release, which also compares their figures with runs/signoff.csv. After a change that moves the
# figures, name the levels in SIGNOFF_RECORDED on the command line, and they run with --record in place
# of --release (the command refuses the two flags in one run).
# The project's own checks follow on the three builds, side by side, each check's result on a line of
# its own. The sign-off command ends with status 0 on an OPEN verdict, so the verdicts are read from the
# reports: the later releases' levels must end SIGNOFF PASS, and release 1.0's SIGNOFF PASS or OPEN only
# on their rows in signoff/pending.
SIGNOFF_LEVELS := ekf_partition ekf_partition_eco1 ekf_top ekf_top_eco1 ekf_top_eco2
SIGNOFF_RELEASE := ekf_partition_eco1 ekf_top_eco1 ekf_top_eco2
SIGNOFF_RECORDED :=
SIGNOFF_OPEN_ALLOWED := ekf_partition ekf_top
# seven cores for each partition run, which meet at most one other run, and five for each top run
signoff_cores = $(if $(findstring partition,$(1)),7,5)
SIGNOFF_CHECK_LOGS := checks eco1_checks eco2_checks

SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
.PHONY: signoff-runs $(SIGNOFF_RUNS)
signoff-run-ekf_top: signoff-run-ekf_partition
signoff-run-ekf_top_eco1 signoff-run-ekf_top_eco2: signoff-run-ekf_partition_eco1

# A failed run still lets the others go on, since its verdict is read afterwards.
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(SIGNOFF_DIR)
	@flags=""; \
	case " $(SIGNOFF_RELEASE) " in *" $* "*) flags="--release";; esac; \
	case " $(SIGNOFF_RECORDED) " in *" $* "*) flags="--record";; esac; \
	echo "signoff run signoff/$*.toml -j $(call signoff_cores,$*) $$flags (started $$(date -u +%H:%M:%S))"; \
	signoff run signoff/$*.toml -j $(call signoff_cores,$*) $$flags > $(SIGNOFF_DIR)/$*.log 2>&1; \
	echo "$$(tail -n 1 $(SIGNOFF_DIR)/$*.log) (ended $$(date -u +%H:%M:%S))"

signoff-runs: $(SIGNOFF_RUNS)

signoff: all eco1 eco2
	@status=0; \
	$(MAKE) --no-print-directory -j 3 signoff-runs || status=1; \
	echo "project checks (started $$(date -u +%H:%M:%S))"; \
	$(MAKE) --no-print-directory checks > $(SIGNOFF_DIR)/checks.log 2>&1 & \
	release_checks=$$!; \
	$(MAKE) --no-print-directory eco1-checks > $(SIGNOFF_DIR)/eco1_checks.log 2>&1 & \
	eco1_checks=$$!; \
	$(MAKE) --no-print-directory eco2-checks > $(SIGNOFF_DIR)/eco2_checks.log 2>&1 & \
	eco2_checks=$$!; \
	wait $$release_checks || status=1; \
	wait $$eco1_checks || status=1; \
	wait $$eco2_checks || status=1; \
	echo "== verdicts"; \
	for level in $(SIGNOFF_LEVELS); do \
		tail -n 1 $(SIGNOFF_DIR)/$$level.log; \
		case " $(SIGNOFF_OPEN_ALLOWED) " in \
			*" $$level "*) python3 scripts/signoff_verdict.py --open-on signoff/pending $(SIGNOFF_DIR)/$$level/report.json || status=1;; \
			*) python3 scripts/signoff_verdict.py $(SIGNOFF_DIR)/$$level/report.json || status=1;; \
		esac; \
	done; \
	for log in $(SIGNOFF_CHECK_LOGS); do \
		echo "== project checks ($(SIGNOFF_DIR)/$$log.log)"; \
		grep -E '^check [^ ]+: (PASS|FAIL)$$' $(SIGNOFF_DIR)/$$log.log || { echo "FAIL no check results"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status
