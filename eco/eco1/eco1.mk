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
