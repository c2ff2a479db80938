KIT_DIR := $(BUILD)/kit/asap7
PARTITION_DIR := $(BUILD)/ekf_partition
TOP_DIR := $(BUILD)/ekf_top

PARTITION_PLACED_DEF := $(PARTITION_DIR)/3_place.def
PARTITION_PLACED_NETLIST := $(PARTITION_DIR)/3_place.v
TOP_PLACED_DEF := $(TOP_DIR)/3_place.def

LAYOUT_COMMON := flow/lib/setup.tcl flow/lib/scan.tcl $(KIT_DIR)/.built

.PHONY: layout kit partition-abstract top-placed layout-pictures
layout: partition-abstract top-placed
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

$(PARTITION_DIR)/3_place.odb: flow/ekf_partition/place.tcl $(PARTITION_DIR)/2_pdn.odb constraints/ekf_partition.func.sdc
	$(call layout_stage,PARTITION,$<,3_place)

$(PARTITION_PLACED_DEF) $(PARTITION_PLACED_NETLIST): $(PARTITION_DIR)/3_place.odb

# placed timing in each mode
$(PARTITION_DIR)/3_place.%.log: flow/lib/placed_timing.tcl $(PARTITION_DIR)/3_place.odb constraints/ekf_partition.%.sdc
	$(call layout_stage,PARTITION,$<,3_place.$*,MODE=$* DESIGN=ekf_partition)
