ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

# release 1.1's sources (ECO 1's patches applied) with ECO 2's patches on top, each set in patch name order
$(ECO2_SOURCE)/.patched: $(ECO1_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb model $(ECO2_SOURCE)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCE) < $$patch || exit 1; done
	touch $@

.PHONY: eco2-source eco2-synth
eco2-source: $(ECO2_SOURCE)/.patched

# synthesis of the patched top, with the release's script and constraints
ECO2_TOP_RTL := $(shell python3 scripts/design_info.py files designs/ekf_top_eco2.json)
ECO2_TOP_NETLIST := $(ECO2_DIR)/synth/ekf_top/ekf_top.v

$(ECO2_TOP_NETLIST): $(ECO2_SOURCE)/.patched constraints/ekf_top.func.sdc tools/synth.tcl
	$(call synthesize,ekf_top,constraints/ekf_top.func.sdc,$(ECO2_TOP_RTL),ekf_partition,,0)

eco2-synth: $(ECO2_TOP_NETLIST)

# layout stage of the top; the partition is ECO 1's
ECO2_TOP_DIR := $(ECO2_DIR)/ekf_top
ECO2_PARTITION_DIR := $(ECO1_PARTITION_DIR)
-include flow/eco2.mk

# the project's own checks on the ECO 2 build, whose partition is ECO 1's
# The floorplan and scan-rule checks judge the placed partition, and the survivors' proofs release
# 1.0's RTL, so none of them is repeated here.
ECO2_CHECK_TARGETS := vt-share vt-share-routed withdrawn-macro flat-timing clock-insertion ir-split \
	partition-utilization channel-check bypass scan-shift reset-x top-views-check

.PHONY: eco2-checks
eco2-checks: $(ECO2_SOURCE)/.patched
	@$(MAKE) --no-print-directory check-list CHECK_LIST="$(ECO2_CHECK_TARGETS)" CHECKS_DIR=$(ECO2_DIR)/checks \
		CHECK_PARTITION_RUN=ekf_partition_eco1 CHECK_TOP_RUN=ekf_top_eco2 \
		CHECK_PARTITION_DIR=$(ECO2_PARTITION_DIR) CHECK_TOP_DIR=$(ECO2_TOP_DIR) \
		CHECK_PARTITION_NETLIST=$(ECO1_PARTITION_NETLIST) CHECK_TOP_NETLIST=$(ECO2_TOP_NETLIST) \
		CHECK_TOP_RTL="$(ECO2_TOP_RTL)" CHECK_PLACED_DEF=$(ECO2_PARTITION_DIR)/final.def

include eco/eco2/bench.mk
