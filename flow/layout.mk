KIT_DIR := $(BUILD)/kit/asap7
PARTITION_DIR := $(BUILD)/ekf_partition
TOP_DIR := $(BUILD)/ekf_top

PARTITION_PLACED_DEF := $(PARTITION_DIR)/3_place.def
PARTITION_PLACED_NETLIST := $(PARTITION_DIR)/3_place.v
TOP_PLACED_DEF := $(TOP_DIR)/3_place.def

LAYOUT_COMMON := flow/lib/setup.tcl flow/lib/scan.tcl $(KIT_DIR)/.built

.PHONY: layout kit partition-abstract top-placed top-final top-views views layout-pictures
layout: partition-abstract top-placed top-final top-views
kit: $(KIT_DIR)/.built

# run-time platform without the withdrawn macro
$(KIT_DIR)/.built:
	rm -rf $(KIT_DIR)
	mkdir -p $(dir $(KIT_DIR))
	cp -r $(FLOW_HOME)/platforms/asap7 $(KIT_DIR)
	rm $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/verilog/fakeram_256x128.v
	@if diff -rq $(FLOW_HOME)/platforms/asap7 $(KIT_DIR) | grep -v ': fakeram_256x128\.\(lef\|lib\|v\)$$'; then \
		echo "the run-time platform differs from the installed one"; exit 1; fi
	touch $@

# arguments: level, stage script, log name, further environment
define layout_stage
	@mkdir -p $($(1)_DIR)
	FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) LAYOUT_DIR=$($(1)_DIR) NETLIST=$($(1)_NETLIST) $(4) \
		$(PNR) -exit $(2) > $($(1)_DIR)/$(3).log 2>&1 || { tail -n 30 $($(1)_DIR)/$(3).log; exit 1; }
endef

$(PARTITION_DIR)/1_floorplan.odb: flow/ekf_partition/floorplan.tcl $(PARTITION_NETLIST) constraints/ekf_partition.func.sdc $(LAYOUT_COMMON)
	$(call layout_stage,PARTITION,$<,1_floorplan)

$(PARTITION_DIR)/2_pdn.odb: flow/ekf_partition/pdn.tcl $(PARTITION_DIR)/1_floorplan.odb
	$(call layout_stage,PARTITION,$<,2_pdn)

# The flow times the functional constraints with scan_en and test_mode free, so that the shift paths
# through the scan inputs are repaired too. Sign-off holds them by case analysis in each mode.
$(PARTITION_DIR)/flow.sdc: constraints/ekf_partition.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_case_analysis' $< > $@

$(PARTITION_DIR)/3_place.odb: flow/ekf_partition/place.tcl $(PARTITION_DIR)/2_pdn.odb $(PARTITION_DIR)/flow.sdc flow/lib/checks.tcl
	$(call layout_stage,PARTITION,$<,3_place)

$(PARTITION_PLACED_DEF) $(PARTITION_PLACED_NETLIST): $(PARTITION_DIR)/3_place.odb

# clock tree and routing, each repairing timing with both corners loaded
$(PARTITION_DIR)/4_cts.odb: flow/ekf_partition/clock.tcl $(PARTITION_DIR)/3_place.odb flow/lib/clock_report.tcl flow/lib/checks.tcl
	$(call layout_stage,PARTITION,$<,4_cts,CORNERS="SS FF")

$(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v &: flow/ekf_partition/route.tcl $(PARTITION_DIR)/4_cts.odb
	$(call layout_stage,PARTITION,$<,5_route,CORNERS="SS FF")

# placed timing in each mode
$(PARTITION_DIR)/3_place.%.log: flow/lib/placed_timing.tcl $(PARTITION_DIR)/3_place.odb constraints/ekf_partition.%.sdc
	$(call layout_stage,PARTITION,$<,3_place.$*,MODE=$* DESIGN=ekf_partition)

# hand-off views of the routed partition
# The views are written from the functional constraints without the driving cells, since a driver
# on the clock port would be counted into every arc of the model.
$(PARTITION_DIR)/views.sdc: constraints/ekf_partition.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PARTITION_DIR)/ekf_partition_SS.lib $(PARTITION_DIR)/ekf_partition_SS.spef $(PARTITION_DIR)/ekf_partition_abstract.lef \
		$(PARTITION_DIR)/ekf_partition.sdc &: flow/ekf_partition/abstract.tcl $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views.sdc $(LAYOUT_HOOKS)
	$(call layout_stage,PARTITION,$<,abstract_SS,CORNER=SS LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(PARTITION_DIR)/ekf_partition.lef: flow/lib/pin_ends.py $(PARTITION_DIR)/ekf_partition_abstract.lef
	python3 $^ $@

$(PARTITION_DIR)/ekf_partition_FF.lib $(PARTITION_DIR)/ekf_partition_FF.spef &: flow/ekf_partition/abstract.tcl $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views.sdc $(LAYOUT_HOOKS)
	$(call layout_stage,PARTITION,$<,abstract_FF,CORNER=FF LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(PARTITION_DIR)/ekf_partition_TT.lib $(PARTITION_DIR)/ekf_partition_TT.spef &: flow/ekf_partition/abstract.tcl $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views.sdc $(LAYOUT_HOOKS)
	$(call layout_stage,PARTITION,$<,abstract_TT,CORNER=TT LAYOUT_HOOKS=$(LAYOUT_HOOKS))

# GDS from the final DEF, the kit's cells kept as instances and the store macro left as a black box
KIT_CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PARTITION_DIR)/final.gds: flow/gds.py $(PARTITION_DIR)/final.def
	klayout -zz -r $< -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(PICTURE_LEFS)" -rd cell_gds="$(KIT_CELL_GDS)" \
		-rd black_boxes=fakeram_256x64 -rd design=$(PARTITION_DIR)/final.def -rd output=$@ > $(PARTITION_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(PARTITION_DIR)/gds.log; exit 1; }

partition-abstract: $(PARTITION_DIR)/ekf_partition.lef $(PARTITION_DIR)/ekf_partition_SS.lib $(PARTITION_DIR)/ekf_partition_FF.lib \
	$(PARTITION_DIR)/ekf_partition_TT.lib $(PARTITION_DIR)/ekf_partition_SS.spef $(PARTITION_DIR)/ekf_partition_FF.spef \
	$(PARTITION_DIR)/ekf_partition_TT.spef $(PARTITION_DIR)/ekf_partition.sdc \
	$(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/3_place.func.log $(PARTITION_DIR)/3_place.shift.log

# top, with the partitions as blocks
TOP_BLOCK_VIEWS := $(PARTITION_DIR)/ekf_partition.lef $(PARTITION_DIR)/ekf_partition_SS.lib

$(TOP_DIR)/1_floorplan.odb: flow/ekf_top/floorplan.tcl $(TOP_NETLIST) constraints/ekf_top.func.sdc $(TOP_BLOCK_VIEWS) $(LAYOUT_COMMON)
	$(call layout_stage,TOP,$<,1_floorplan,BLOCK_DIR=$(PARTITION_DIR))

$(TOP_DIR)/2_pdn.odb: flow/ekf_top/pdn.tcl $(TOP_DIR)/1_floorplan.odb
	$(call layout_stage,TOP,$<,2_pdn,BLOCK_DIR=$(PARTITION_DIR))

$(TOP_DIR)/3_place.odb: flow/ekf_top/place.tcl flow/ekf_top/scan_chains.tcl $(TOP_DIR)/2_pdn.odb constraints/ekf_top.func.sdc \
	$(LAYOUT_HOOKS)
	$(call layout_stage,TOP,$<,3_place,BLOCK_DIR=$(PARTITION_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(TOP_PLACED_DEF): $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_place.%.log: flow/lib/placed_timing.tcl $(TOP_DIR)/3_place.odb constraints/ekf_top.%.sdc
	$(call layout_stage,TOP,$<,3_place.$*,BLOCK_DIR=$(PARTITION_DIR) MODE=$* DESIGN=ekf_top)

top-placed: $(TOP_DIR)/3_place.func.log $(TOP_DIR)/3_place.shift.log

# From the clock tree on, the top is repaired at both corners against the partition's routed views, with
# scan_en and test_mode free so that the shift paths of chains 4 and 5 get hold repair too.
TOP_REPAIR := BLOCK_DIR=$(PARTITION_DIR) CORNERS="SS FF" LAYOUT_HOOKS=$(LAYOUT_HOOKS)
TOP_REPAIR_VIEWS := $(PARTITION_DIR)/ekf_partition_SS.lib $(PARTITION_DIR)/ekf_partition_FF.lib

$(TOP_DIR)/flow.sdc: constraints/ekf_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_case_analysis' $< > $@

# mean clock latency inside the routed partition, which the top flops are balanced to
$(TOP_DIR)/partition_latency.txt: flow/ekf_top/partition_clock.tcl flow/ekf_top/reports.tcl $(PARTITION_DIR)/final.odb \
	$(PARTITION_DIR)/ekf_partition_SS.spef constraints/ekf_partition.func.sdc
	$(call layout_stage,TOP,$<,partition_clock,PARTITION_DIR=$(PARTITION_DIR) CORNERS=SS)

$(TOP_DIR)/4_cts.odb: flow/ekf_top/cts.tcl flow/ekf_top/reports.tcl $(TOP_DIR)/3_place.odb $(TOP_DIR)/flow.sdc $(TOP_REPAIR_VIEWS) \
	$(TOP_DIR)/partition_latency.txt
	$(call layout_stage,TOP,$<,4_cts,$(TOP_REPAIR))

$(TOP_DIR)/5_1_grt.odb: flow/ekf_top/grt.tcl flow/ekf_top/reports.tcl $(TOP_DIR)/4_cts.odb
	$(call layout_stage,TOP,$<,5_1_grt,$(TOP_REPAIR))

$(TOP_DIR)/5_route.odb: flow/ekf_top/route.tcl $(TOP_DIR)/5_1_grt.odb $(LAYOUT_HOOKS)
	$(call layout_stage,TOP,$<,5_route,$(TOP_REPAIR))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: flow/ekf_top/final.tcl flow/ekf_top/scan_chains.tcl \
	$(TOP_DIR)/5_route.odb
	$(call layout_stage,TOP,$<,6_final,$(TOP_REPAIR))

# top GDS with its own cells from the kit, then the partition's GDS in place of its abstract
$(TOP_DIR)/final.gds: flow/gds.py flow/ekf_top/merge_gds.py $(TOP_DIR)/final.def $(PARTITION_DIR)/final.gds
	klayout -zz -r flow/gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(PICTURE_LEFS) $(PARTITION_DIR)/ekf_partition.lef" \
		-rd cell_gds="$(KIT_CELL_GDS)" -rd black_boxes="fakeram_256x64 ekf_partition" -rd design=$(TOP_DIR)/final.def \
		-rd output=$(TOP_DIR)/top_cells.gds > $(TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }
	klayout -zz -r flow/ekf_top/merge_gds.py -rd top=$(TOP_DIR)/top_cells.gds -rd blocks=$(PARTITION_DIR)/final.gds \
		-rd black_boxes=fakeram_256x64 -rd output=$@ >> $(TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }

top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds

# hand-off views of the routed top
# As for the partition, the timing views and constraints are written without the driving cells, since
# the SoC's own cells drive the ports.
$(TOP_DIR)/views.%.sdc: constraints/ekf_top.%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_DIR)/ekf_top_SS.spef $(TOP_DIR)/ekf_top_abstract.lef &: flow/ekf_top/abstract.tcl $(TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,TOP,$<,abstract_SS,CORNER=SS LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(TOP_DIR)/ekf_top_TT.spef: flow/ekf_top/abstract.tcl $(TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,TOP,$<,abstract_TT,CORNER=TT LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(TOP_DIR)/ekf_top_FF.spef: flow/ekf_top/abstract.tcl $(TOP_DIR)/final.odb $(LAYOUT_HOOKS)
	$(call layout_stage,TOP,$<,abstract_FF,CORNER=FF LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(TOP_DIR)/ekf_top.lef: flow/ekf_top/bump_pins.py $(TOP_DIR)/ekf_top_abstract.lef scripts/bump_sources.py flow/lib/pin_ends.py
	python3 $< $(TOP_DIR)/ekf_top_abstract.lef $@

# The model is timed on both levels' netlists and parasitics, the partitions' inner wires included.
$(TOP_DIR)/ekf_top_%.lib: flow/ekf_top/timing_model.tcl $(TOP_DIR)/final.v $(PARTITION_DIR)/final.v $(TOP_DIR)/ekf_top_%.spef \
		$(PARTITION_DIR)/ekf_partition_%.spef $(TOP_DIR)/views.func.sdc
	$(call layout_stage,TOP,$<,timing_model_$*,CORNER=$* PARTITION_DIR=$(PARTITION_DIR))

$(TOP_DIR)/ekf_top.%.sdc: flow/ekf_top/constraints.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/ekf_top_SS.spef $(TOP_DIR)/views.%.sdc
	$(call layout_stage,TOP,$<,constraints_$*,BLOCK_DIR=$(PARTITION_DIR) MODE=$*)

top-views: $(TOP_DIR)/ekf_top.lef $(TOP_DIR)/ekf_top_SS.lib $(TOP_DIR)/ekf_top_TT.lib $(TOP_DIR)/ekf_top_FF.lib \
	$(TOP_DIR)/ekf_top_SS.spef $(TOP_DIR)/ekf_top_TT.spef $(TOP_DIR)/ekf_top_FF.spef $(TOP_DIR)/ekf_top.func.sdc \
	$(TOP_DIR)/ekf_top.shift.sdc $(TOP_DIR)/final.v $(TOP_DIR)/final.gds

views: partition-abstract top-views

# pictures of the placed layouts
PICTURE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_DIR)/lef/fakeram_256x64.lef

runs/ekf_partition_placed.png: flow/picture.tcl $(PARTITION_PLACED_DEF)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PARTITION_PLACED_DEF) PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $< > $(PARTITION_DIR)/picture.log 2>&1

runs/ekf_partition_routed.png: flow/picture.tcl $(PARTITION_DIR)/final.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PARTITION_DIR)/final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $< > $(PARTITION_DIR)/picture_routed.log 2>&1

runs/ekf_top_placed.png: flow/picture.tcl $(TOP_PLACED_DEF) $(PARTITION_DIR)/ekf_partition.lef
	PICTURE_LEFS="$(PICTURE_LEFS) $(PARTITION_DIR)/ekf_partition.lef" PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_OUT=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit $< > $(TOP_DIR)/picture.log 2>&1

runs/ekf_top_routed.png: flow/picture.tcl $(TOP_DIR)/final.def $(PARTITION_DIR)/ekf_partition.lef
	PICTURE_LEFS="$(PICTURE_LEFS) $(PARTITION_DIR)/ekf_partition.lef" PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_OUT=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit $< > $(TOP_DIR)/picture_routed.log 2>&1

layout-pictures: runs/ekf_partition_placed.png runs/ekf_partition_routed.png runs/ekf_top_placed.png runs/ekf_top_routed.png
