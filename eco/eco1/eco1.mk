ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

# released sources with the ECO's patches applied, in patch name order
$(ECO1_SOURCE)/.patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done
	touch $@

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SOURCE)/.patched

# synthesis of the patched partition, with the release's script and constraints
ECO1_PARTITION_RTL := $(shell python3 scripts/design_info.py files designs/ekf_partition_eco1.json)
ECO1_PARTITION_NETLIST := $(ECO1_DIR)/synth/ekf_partition/ekf_partition.v

$(ECO1_PARTITION_NETLIST): $(ECO1_SOURCE)/.patched constraints/ekf_partition.func.sdc tools/synth.tcl
	$(call synthesize,ekf_partition,constraints/ekf_partition.func.sdc,$(ECO1_PARTITION_RTL),,$(PARTITION_PARAMETERS),0)

eco1-synth: $(ECO1_PARTITION_NETLIST)

# layout stage of the partition
ECO1_PARTITION_DIR := $(ECO1_DIR)/ekf_partition
ECO1_TOP_DIR := $(ECO1_DIR)/ekf_top
ECO1_TOP_NETLIST := $(TOP_NETLIST)
-include flow/eco1.mk

# The top's own layout and views are release 1.0's. Its GDS takes the ECO partition's in place of the
# released one, and its timing models are timed again on the ECO partition's netlist and parasitics.
ECO1_TOP_KEPT := final.def final.v ekf_top.lef ekf_top_SS.spef ekf_top_TT.spef ekf_top_FF.spef views.func.sdc \
	ekf_top.func.sdc ekf_top.shift.sdc scan_chain4.txt scan_chain5.txt

$(addprefix $(ECO1_TOP_DIR)/,$(ECO1_TOP_KEPT)): $(ECO1_TOP_DIR)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_TOP_DIR)/final.gds: flow/ekf_top/merge_gds.py $(TOP_DIR)/final.gds $(ECO1_PARTITION_DIR)/final.gds
	@mkdir -p $(@D)
	klayout -zz -r $< -rd top=$(TOP_DIR)/top_cells.gds -rd blocks=$(ECO1_PARTITION_DIR)/final.gds \
		-rd black_boxes=fakeram_256x64 -rd output=$@ > $(ECO1_TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO1_TOP_DIR)/gds.log; exit 1; }

$(ECO1_TOP_DIR)/ekf_top_%.lib: flow/ekf_top/timing_model.tcl $(ECO1_TOP_DIR)/final.v $(ECO1_PARTITION_DIR)/final.v \
		$(ECO1_TOP_DIR)/ekf_top_%.spef $(ECO1_PARTITION_DIR)/ekf_partition_%.spef $(ECO1_TOP_DIR)/views.func.sdc
	$(call layout_stage,ECO1_TOP,$<,timing_model_$*,CORNER=$* PARTITION_DIR=$(ECO1_PARTITION_DIR))

# The top has no ECO, so its sign-off configuration has no frozen table, and its own layout is
# compared here: its DEF and netlist with release 1.0's, and the ECO partition's abstract with the one
# that the top was routed against.
.PHONY: eco1-top-unchanged
eco1-top-unchanged: $(ECO1_TOP_DIR)/final.def $(ECO1_TOP_DIR)/final.v $(ECO1_PARTITION_DIR)/ekf_partition.lef
	@status=0; \
	for file in final.def final.v; do \
		cmp $(TOP_DIR)/$$file $(ECO1_TOP_DIR)/$$file || status=1; \
	done; \
	cmp $(PARTITION_DIR)/ekf_partition.lef $(ECO1_PARTITION_DIR)/ekf_partition.lef || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS top unchanged: final.def, final.v and the partition abstract equal release 1.0's"; \
	else echo "FAIL top unchanged: see the differences above"; fi; \
	exit $$status

.PHONY: eco1-top eco1-views eco1
eco1-top: $(addprefix $(ECO1_TOP_DIR)/,$(ECO1_TOP_KEPT) final.gds ekf_top_SS.lib ekf_top_TT.lib ekf_top_FF.lib)
eco1-views: eco1-partition eco1-top
eco1: eco1-synth eco1-views

# the project's own checks on the ECO build
# The floorplan and scan-rule checks judge the placed partition, which the ECO does not change, and
# the survivors' proofs judge release 1.0's RTL, so neither is repeated here.
ECO1_CHECK_TARGETS := vt-share vt-share-routed withdrawn-macro flat-timing clock-insertion ir-split \
	partition-utilization channel-check bypass scan-shift reset-x top-views-check eco1-top-unchanged
ECO1_TOP_RTL := $(shell python3 scripts/design_info.py files designs/ekf_top_eco1.json)

.PHONY: eco1-checks
eco1-checks: $(ECO1_SOURCE)/.patched
	@$(MAKE) --no-print-directory check-list CHECK_LIST="$(ECO1_CHECK_TARGETS)" CHECKS_DIR=$(ECO1_DIR)/checks \
		CHECK_PARTITION_RUN=ekf_partition_eco1 CHECK_TOP_RUN=ekf_top_eco1 \
		CHECK_PARTITION_DIR=$(ECO1_PARTITION_DIR) CHECK_TOP_DIR=$(ECO1_TOP_DIR) \
		CHECK_PARTITION_NETLIST=$(ECO1_PARTITION_NETLIST) CHECK_TOP_RTL="$(ECO1_TOP_RTL)" \
		CHECK_PLACED_DEF=$(ECO1_PARTITION_DIR)/final.def

# equivalence of the patched synthesis, or of a later netlist through it, with the patched RTL
ECO1_EQ_NETLIST ?= $(ECO1_PARTITION_NETLIST)

.PHONY: eco1-eq
eco1-eq: $(ECO1_PARTITION_NETLIST)
	$(MAKE) --no-print-directory eq-partition EQ_PARTITION_DIR=$(ECO1_DIR)/eq/ekf_partition \
		EQ_PARTITION_RTL="$(ECO1_PARTITION_RTL)" EQ_SYNTH_NETLIST=$(ECO1_PARTITION_NETLIST) \
		EQ_PARTITION_NETLIST=$(ECO1_EQ_NETLIST)

# the ECO's cases and bench runs
include eco/eco1/bench.mk
