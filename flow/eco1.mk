ECO1_DIR ?= $(BUILD)/eco1
ECO1_PARTITION_NETLIST ?= $(ECO1_DIR)/synth/ekf_partition/ekf_partition.v
ECO1_PARTITION_DIR ?= $(ECO1_DIR)/ekf_partition
ECO1_CHANGED := $(ECO1_DIR)/changed_registers.txt

include tools/eco1.mk

.PHONY: eco1-changed eco1-partition eco1-partition-views eco1-lef-check eco1-bypass
eco1-changed: $(ECO1_CHANGED)

$(ECO1_PARTITION_DIR)/flow.sdc: constraints/ekf_partition.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_case_analysis' $< > $@

$(ECO1_PARTITION_DIR)/views.sdc: constraints/ekf_partition.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# cells of the changed registers' cones that the released layout has no equal of
$(ECO1_PARTITION_DIR)/cones.tcl: flow/ekf_partition/eco1_cones.py $(ECO1_CHANGED) $(PARTITION_NETLIST) $(ECO1_PARTITION_NETLIST) \
		$(PARTITION_DIR)/final.v
	@mkdir -p $(@D)
	python3 $< --released $(PARTITION_NETLIST) --patched $(ECO1_PARTITION_NETLIST) --layout $(PARTITION_DIR)/final.v \
		--registers $(dir $(ECO1_PARTITION_NETLIST))registers.tsv --changed $(ECO1_CHANGED) --libs $(SLOW_LIBS) --out $@

# the cones in the released database, placed and repaired, then routed
ECO1_STAGE := CORNERS="SS FF" RELEASE_DIR=$(PARTITION_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(ECO1_PARTITION_DIR)/eco1_2_repair.odb: flow/ekf_partition/eco1.tcl flow/lib/eco.tcl $(PARTITION_DIR)/final.odb \
		$(ECO1_PARTITION_DIR)/cones.tcl $(ECO1_PARTITION_DIR)/flow.sdc $(LAYOUT_COMMON) $(LAYOUT_HOOKS)
	$(call layout_stage,ECO1_PARTITION,$<,eco1,$(ECO1_STAGE) ECO_CONES=$(ECO1_PARTITION_DIR)/cones.tcl)

$(addprefix $(ECO1_PARTITION_DIR)/,final.odb final.def final.v scan_chains.txt) &: flow/ekf_partition/eco1_route.tcl \
		flow/lib/eco.tcl $(ECO1_PARTITION_DIR)/eco1_2_repair.odb
	$(call layout_stage,ECO1_PARTITION,$<,eco1_route,$(ECO1_STAGE))

# views, each corner in a session of its own
$(ECO1_PARTITION_DIR)/ekf_partition_SS.lib $(ECO1_PARTITION_DIR)/ekf_partition_SS.spef $(ECO1_PARTITION_DIR)/ekf_partition_abstract.lef \
		$(ECO1_PARTITION_DIR)/ekf_partition.sdc &: flow/ekf_partition/abstract.tcl $(ECO1_PARTITION_DIR)/final.odb \
		$(ECO1_PARTITION_DIR)/views.sdc $(LAYOUT_HOOKS)
	$(call layout_stage,ECO1_PARTITION,$<,abstract_SS,CORNER=SS LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(ECO1_PARTITION_DIR)/ekf_partition_%.lib $(ECO1_PARTITION_DIR)/ekf_partition_%.spef: flow/ekf_partition/abstract.tcl \
		$(ECO1_PARTITION_DIR)/final.odb $(ECO1_PARTITION_DIR)/views.sdc $(LAYOUT_HOOKS)
	$(call layout_stage,ECO1_PARTITION,$<,abstract_$*,CORNER=$* LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(ECO1_PARTITION_DIR)/ekf_partition.lef: flow/lib/pin_ends.py $(ECO1_PARTITION_DIR)/ekf_partition_abstract.lef
	python3 $^ $@

# The top keeps the released abstract, so the ECO's must equal it.
eco1-lef-check: $(ECO1_PARTITION_DIR)/ekf_partition.lef $(PARTITION_DIR)/ekf_partition.lef
	cmp $^
	@echo "the ECO partition's abstract equals the release's"

$(ECO1_PARTITION_DIR)/final.gds: flow/gds.py $(ECO1_PARTITION_DIR)/final.def
	klayout -zz -r $< -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(PICTURE_LEFS)" -rd cell_gds="$(KIT_CELL_GDS)" \
		-rd black_boxes=fakeram_256x64 -rd design=$(ECO1_PARTITION_DIR)/final.def -rd output=$@ > $(ECO1_PARTITION_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO1_PARTITION_DIR)/gds.log; exit 1; }

eco1-partition-views: $(foreach corner,SS TT FF,$(ECO1_PARTITION_DIR)/ekf_partition_$(corner).lib $(ECO1_PARTITION_DIR)/ekf_partition_$(corner).spef) \
	$(ECO1_PARTITION_DIR)/ekf_partition.sdc eco1-lef-check

eco1-partition: $(addprefix $(ECO1_PARTITION_DIR)/,final.def final.v final.gds scan_chains.txt) eco1-partition-views

# logic cells from the store macros to the record register, at most four and as released
eco1-bypass: flow/ekf_partition/bypass.tcl flow/lib/bypass_report.tcl $(PARTITION_DIR)/final.odb $(ECO1_PARTITION_DIR)/final.odb
	@for side in release eco1; do \
		folder=$$(if [ $$side = release ]; then echo $(PARTITION_DIR); else echo $(ECO1_PARTITION_DIR); fi); \
		FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) LAYOUT_DIR=$$folder $(PNR) -exit $< > $(ECO1_PARTITION_DIR)/bypass_$$side.log 2>&1 \
			|| { tail -n 5 $(ECO1_PARTITION_DIR)/bypass_$$side.log; exit 1; }; \
		echo "$$folder"; grep '^bypass' $(ECO1_PARTITION_DIR)/bypass_$$side.log; \
	done
	@diff <(grep '^bypass' $(ECO1_PARTITION_DIR)/bypass_release.log) <(grep '^bypass' $(ECO1_PARTITION_DIR)/bypass_eco1.log)
