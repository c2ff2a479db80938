ECO2_CHANGED := $(ECO2_DIR)/changed_registers.txt
ECO2_REMOVED_REGISTERS := u_ahb.release_error

include tools/eco2.mk

.PHONY: eco2-changed eco2-top eco2-views eco2-timing eco2
eco2-changed: $(ECO2_CHANGED)

$(ECO2_TOP_DIR)/flow.sdc: constraints/ekf_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_case_analysis' $< > $@

# cells of the changed registers' cones that the released layout has no equal of
$(ECO2_TOP_DIR)/cones.tcl: flow/ekf_top/eco2_cones.py flow/ekf_partition/eco1_cones.py $(ECO2_CHANGED) $(ECO2_TOP_NETLIST) \
		$(TOP_DIR)/final.v $(ECO2_PARTITION_DIR)/ekf_partition_SS.lib
	@mkdir -p $(@D)
	python3 $< --patched $(ECO2_TOP_NETLIST) --layout $(TOP_DIR)/final.v \
		--released-registers $(dir $(TOP_NETLIST))registers.tsv --registers $(dir $(ECO2_TOP_NETLIST))registers.tsv \
		--changed $(ECO2_CHANGED) --libs $(SLOW_LIBS) $(ECO2_PARTITION_DIR)/ekf_partition_SS.lib --out $@

# the cones in the released top, placed and repaired against ECO 1's partition views, then routed
ECO2_STAGE := BLOCK_DIR=$(ECO2_PARTITION_DIR) CORNERS="SS FF" RELEASE_DIR=$(TOP_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
ECO2_BLOCK_VIEWS := $(ECO2_PARTITION_DIR)/ekf_partition_SS.lib $(ECO2_PARTITION_DIR)/ekf_partition_FF.lib

$(ECO2_TOP_DIR)/eco2_2_repair.odb: flow/ekf_top/eco2.tcl flow/lib/eco.tcl flow/ekf_top/reports.tcl $(TOP_DIR)/final.odb \
		$(ECO2_TOP_DIR)/cones.tcl $(ECO2_TOP_DIR)/flow.sdc $(ECO2_BLOCK_VIEWS) $(LAYOUT_COMMON) $(LAYOUT_HOOKS)
	$(call layout_stage,ECO2_TOP,$<,eco2,$(ECO2_STAGE) ECO_CONES=$(ECO2_TOP_DIR)/cones.tcl)

$(addprefix $(ECO2_TOP_DIR)/,final.odb final.def final.v scan_chain4.txt scan_chain5.txt) &: flow/ekf_top/eco2_route.tcl \
		flow/ekf_top/scan_chains.tcl flow/lib/checks.tcl $(ECO2_TOP_DIR)/eco2_2_repair.odb
	$(call layout_stage,ECO2_TOP,$<,eco2_route,$(ECO2_STAGE))

# extracted timing in each mode at both corners, of the released top and of the ECO's
$(ECO2_TOP_DIR)/timing_released.%.log: flow/ekf_top/eco2_timing.tcl $(TOP_DIR)/final.odb constraints/ekf_top.%.sdc $(ECO2_BLOCK_VIEWS)
	$(call layout_stage,ECO2_TOP,$<,timing_released.$*,$(ECO2_STAGE) TIMING_DB=$(TOP_DIR)/final.odb MODE=$*)

$(ECO2_TOP_DIR)/timing.%.log: flow/ekf_top/eco2_timing.tcl $(ECO2_TOP_DIR)/final.odb constraints/ekf_top.%.sdc $(ECO2_BLOCK_VIEWS)
	$(call layout_stage,ECO2_TOP,$<,timing.$*,$(ECO2_STAGE) TIMING_DB=$(ECO2_TOP_DIR)/final.odb MODE=$*)

ECO2_TIMING_LOGS := $(foreach mode,func shift,$(ECO2_TOP_DIR)/timing_released.$(mode).log $(ECO2_TOP_DIR)/timing.$(mode).log)

eco2-timing: $(ECO2_TIMING_LOGS)
	@for log in $^; do echo "$$log"; grep -E '^(SS|FF) after' $$log; done
	@! grep -h -E '^(SS|FF) after' $(ECO2_TOP_DIR)/timing.func.log $(ECO2_TOP_DIR)/timing.shift.log | grep -q -- ' -[0-9]' \
		|| { echo "the ECO top misses setup or hold"; exit 1; }

# top GDS with its own cells from the ECO's DEF, then ECO 1's partition GDS in place of its abstract
$(ECO2_TOP_DIR)/top_cells.gds: flow/gds.py $(ECO2_TOP_DIR)/final.def $(ECO2_PARTITION_DIR)/ekf_partition.lef
	klayout -zz -r $< -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(PICTURE_LEFS) $(ECO2_PARTITION_DIR)/ekf_partition.lef" \
		-rd cell_gds="$(KIT_CELL_GDS)" -rd black_boxes="fakeram_256x64 ekf_partition" -rd design=$(ECO2_TOP_DIR)/final.def \
		-rd output=$@ > $(ECO2_TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO2_TOP_DIR)/gds.log; exit 1; }

$(ECO2_TOP_DIR)/final.gds: flow/ekf_top/merge_gds.py $(ECO2_TOP_DIR)/top_cells.gds $(ECO2_PARTITION_DIR)/final.gds
	klayout -zz -r $< -rd top=$(ECO2_TOP_DIR)/top_cells.gds -rd blocks=$(ECO2_PARTITION_DIR)/final.gds \
		-rd black_boxes=fakeram_256x64 -rd output=$@ >> $(ECO2_TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO2_TOP_DIR)/gds.log; exit 1; }

# hand-off views, as the release writes them, each corner in a session of its own
$(ECO2_TOP_DIR)/views.%.sdc: constraints/ekf_top.%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_TOP_DIR)/ekf_top_SS.spef $(ECO2_TOP_DIR)/ekf_top_abstract.lef &: flow/ekf_top/abstract.tcl $(ECO2_TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,ECO2_TOP,$<,abstract_SS,CORNER=SS LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(ECO2_TOP_DIR)/ekf_top_TT.spef: flow/ekf_top/abstract.tcl $(ECO2_TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,ECO2_TOP,$<,abstract_TT,CORNER=TT LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(ECO2_TOP_DIR)/ekf_top_FF.spef: flow/ekf_top/abstract.tcl $(ECO2_TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,ECO2_TOP,$<,abstract_FF,CORNER=FF LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(ECO2_TOP_DIR)/ekf_top.lef: flow/ekf_top/bump_pins.py $(ECO2_TOP_DIR)/ekf_top_abstract.lef scripts/bump_sources.py flow/lib/pin_ends.py
	python3 $< $(ECO2_TOP_DIR)/ekf_top_abstract.lef $@

$(ECO2_TOP_DIR)/ekf_top_%.lib: flow/ekf_top/timing_model.tcl $(ECO2_TOP_DIR)/final.v $(ECO2_PARTITION_DIR)/final.v \
		$(ECO2_TOP_DIR)/ekf_top_%.spef $(ECO2_PARTITION_DIR)/ekf_partition_%.spef $(ECO2_TOP_DIR)/views.func.sdc
	$(call layout_stage,ECO2_TOP,$<,timing_model_$*,CORNER=$* PARTITION_DIR=$(ECO2_PARTITION_DIR))

$(ECO2_TOP_DIR)/ekf_top.%.sdc: flow/ekf_top/constraints.tcl $(ECO2_TOP_DIR)/final.odb $(ECO2_TOP_DIR)/ekf_top_SS.spef \
		$(ECO2_TOP_DIR)/views.%.sdc
	$(call layout_stage,ECO2_TOP,$<,constraints_$*,BLOCK_DIR=$(ECO2_PARTITION_DIR) MODE=$*)

eco2-views: $(addprefix $(ECO2_TOP_DIR)/,ekf_top.lef ekf_top_SS.lib ekf_top_TT.lib ekf_top_FF.lib ekf_top_SS.spef \
	ekf_top_TT.spef ekf_top_FF.spef views.func.sdc ekf_top.func.sdc ekf_top.shift.sdc)

eco2-top: $(addprefix $(ECO2_TOP_DIR)/,final.odb final.def final.v final.gds scan_chain4.txt scan_chain5.txt) eco2-views \
	eco2-timing
eco2: eco2-synth eco2-changed eco2-top
