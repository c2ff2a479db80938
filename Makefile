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
-include flow/layout.mk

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
.PHONY: vt-share withdrawn-macro floorplan-check scan-check
checks: vt-share withdrawn-macro floorplan-check scan-check

vt-share: $(PARTITION_NETLIST) $(TOP_NETLIST)
	python3 scripts/vt_share.py --max-pct 32 $^ $(wildcard $(PARTITION_PLACED_DEF))

withdrawn-macro:
	python3 scripts/check_withdrawn_macro.py $(BUILD)/synth $(BUILD)/ekf_partition $(BUILD)/ekf_top $(BUILD)/signoff

floorplan-check:
	python3 scripts/check_floorplan.py floorplan $(PARTITION_PLACED_DEF) --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram_256x64.lef

scan-check:
	python3 scripts/check_floorplan.py scan $(PARTITION_PLACED_DEF)

print-%:
	@echo $($*)

ci:
	bash .ci/run

# whole sign-off, one level at a time, the partition first
signoff: all
	status=0; \
	signoff run signoff/ekf_partition.toml || status=1; \
	signoff run signoff/ekf_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
