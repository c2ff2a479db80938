SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck
LAYOUT_HOOKS := tools/layout_hooks.tcl

SYNTH_THREADS := 4
SIM_THREADS := 2
EQ_THREADS := 4

# synthesis
# arguments: top, SDC, sources, black boxes, parameters, units kept apart (1) or flat (0)
# A failed or unmatched SDC line (SDC-002) and registers that no clock reaches (SDC-003) are only warnings
# to the tool, so the log is searched for them and the run fails.
define synthesize
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis of $(1) into $(@D)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(2) SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_PARAMETERS="$(5)" SYNTH_UNITS=$(6) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -n 20 $(@D)/synth.log; exit 1; }
	@if grep -E 'SDC-00[23]' $(@D)/synth.log; then exit 1; fi
	@grep -E 'FLOW-040' $(@D)/synth.log
endef

$(PARTITION_NETLIST): $(PARTITION_RTL) constraints/ekf_partition.func.sdc tools/synth.tcl
	$(call synthesize,ekf_partition,constraints/ekf_partition.func.sdc,$(PARTITION_RTL),,$(PARTITION_PARAMETERS),0)

$(TOP_NETLIST): $(TOP_RTL) constraints/ekf_top.func.sdc tools/synth.tcl
	$(call synthesize,ekf_top,constraints/ekf_top.func.sdc,$(TOP_RTL),ekf_partition,,0)

$(BUILD)/synth/units_fma%/ekf_partition.v: $(PARTITION_RTL) constraints/ekf_partition.func.sdc tools/synth.tcl
	$(call synthesize,ekf_partition,constraints/ekf_partition.func.sdc,$(PARTITION_RTL),,FMA_COUNT=$*,1)

# simulation
# Each run of the bench is built and run from the project root, as the cases are read from there.
SIM_FILES = $(TOP_RTL) $(wildcard tb/models/*.sv) $(BENCH_FILES)

# every run of a design's bench, each with a line pass or FAIL in verdicts.txt of the log folder
# arguments: log folder, sources, design description
define bench_runs
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@while read -r run; do \
		name=$$(echo "$$run" | sed -e 's/^+//' -e 's/[^A-Za-z0-9=_]/_/g'); \
		$(SIM) sim -f $(1)/files.f --top $$(python3 scripts/design_info.py bench-top $(3)) --timescale 1ns/1ps \
			--threads $(SIM_THREADS) $$run +period_ns=$(CORE_PERIOD_NS) > $(1)/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/$$name.log)" = "BENCH PASS" ]; then \
			echo "pass $$run"; \
		else \
			echo "FAIL $$run (exit $$status, $(1)/$$name.log)"; \
		fi; \
	done < <(python3 scripts/design_info.py plusargs $(3)) | tee $(1)/verdicts.txt
endef

.PHONY: sim
sim: $(SIM_FILES)
	$(call bench_runs,$(BUILD)/sim,$(SIM_FILES),designs/ekf_top.json)
	@! grep -q '^FAIL' $(BUILD)/sim/verdicts.txt

# equivalence of the partition's last netlist with its RTL, scan held off
# The RTL is proved against the synthesized netlist with the synthesis stages as hints, and that netlist
# against the layout's, register by register. A direct proof of the layout's netlist leaves registers
# unpaired, since its nets no longer match the hints. The checker refuses paths through symbolic links and
# inputs in its working folder, so each job runs in the resolved folder with its inputs one level down.
# The layout job turns off the control rule, which flags pulses on data pins that repair buffers leave.
EQ_PARTITION_DIR = $(BUILD)/eq/ekf_partition
EQ_PARTITION_RTL = $(PARTITION_RTL)
EQ_SYNTH_NETLIST = $(PARTITION_NETLIST)
EQ_PARTITION_NETLIST ?= $(EQ_SYNTH_NETLIST)
EQ_LIBERTY = $(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')

define eq_job
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" $(2) > $(1)/job.yaml
	@cd "$$(realpath $(1))" && $(EQ) --config job.yaml > verdict.txt 2>&1 || { tail -n 20 verdict.txt; exit 1; }
	@grep -h 'Verdict' $(1)/verdict.txt
endef

.PHONY: eq-partition
eq-partition: $(EQ_PARTITION_NETLIST) $(EQ_SYNTH_NETLIST) tools/eq_partition.yaml tools/eq_partition_layout.yaml tools/netlist_drop_ports.py
	@rm -rf $(EQ_PARTITION_DIR)
	@mkdir -p $(EQ_PARTITION_DIR)/rtl/in $(EQ_PARTITION_DIR)/layout/in
	@echo "equivalence of $(EQ_SYNTH_NETLIST) with the RTL"
	@$(SYNTH) ref --top ekf_partition $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(PARTITION_PARAMETERS)) \
		--remove-port scan_out -o $(EQ_PARTITION_DIR)/rtl/in/ref.v --findings $(EQ_PARTITION_DIR)/rtl/in/findings.txt \
		$(EQ_PARTITION_RTL) > $(EQ_PARTITION_DIR)/rtl/ref.log 2>&1
	@python3 tools/netlist_drop_ports.py $(EQ_SYNTH_NETLIST) $(EQ_PARTITION_DIR)/rtl/in/net.v ekf_partition scan_out
	@cp -r $(dir $(EQ_SYNTH_NETLIST))stages $(EQ_PARTITION_DIR)/rtl/in/stages
	$(call eq_job,$(EQ_PARTITION_DIR)/rtl,tools/eq_partition.yaml)
	@if [ "$(EQ_PARTITION_NETLIST)" != "$(EQ_SYNTH_NETLIST)" ]; then \
		echo "equivalence of $(EQ_PARTITION_NETLIST) with $(EQ_SYNTH_NETLIST)"; \
		python3 tools/netlist_drop_ports.py $(EQ_SYNTH_NETLIST) $(EQ_PARTITION_DIR)/layout/in/synth.v ekf_partition scan_out && \
		python3 tools/netlist_drop_ports.py $(EQ_PARTITION_NETLIST) $(EQ_PARTITION_DIR)/layout/in/layout.v ekf_partition scan_out && \
		$(MAKE) --no-print-directory eq-partition-layout; \
	fi

.PHONY: eq-partition-layout
eq-partition-layout:
	$(call eq_job,$(EQ_PARTITION_DIR)/layout,tools/eq_partition_layout.yaml)

# proofs of the partition's surviving mutants
# Each proof compares a combinational view of the unit from rtl/ (the reference) with the synthesized view
# of a patched copy, in one frame. A survivor passes only with exit 0. Its control, a mutant of the same
# logic that changes an output, must end NOT-EQUIVALENT (exit 1), or the proof could not have seen a change.
SURVIVOR_DIR = $(BUILD)/eq/survivors
SURVIVOR_CASES := tests/cases/survivors
SURVIVOR_PROOFS := survivor_09 control_09 survivor_21 control_21
survivor_top = $(if $(filter %_09,$(1)),survivor_recip_fma,ekf_fma)
survivor_expected = $(if $(filter control_%,$(1)),1,0)

define survivor_view
	@mkdir -p $(2)
	@python3 tools/survivor_sources.py fma $(1) $(2)/ekf_fma.sv
	@python3 tools/survivor_sources.py packing $(1) $(2)/ekf_recip_packing.sv
	@cp $(1)/ekf_fma_lead_one.sv $(SURVIVOR_CASES)/recip_fma.sv $(2)/
endef

.PHONY: survivor-proofs $(addprefix survivor-proof-,$(SURVIVOR_PROOFS))
survivor-proofs: $(addprefix survivor-proof-,$(SURVIVOR_PROOFS))

$(addprefix survivor-proof-,$(SURVIVOR_PROOFS)): survivor-proof-%: tools/survivor_sources.py tools/survivor_proof.yaml
	$(eval name := $*)
	$(eval top := $(call survivor_top,$*))
	$(eval expected := $(call survivor_expected,$*))
	@rm -rf $(SURVIVOR_DIR)/$(name)
	@mkdir -p $(SURVIVOR_DIR)/$(name)/mutant $(SURVIVOR_DIR)/$(name)/in
	@cp -r rtl $(SURVIVOR_DIR)/$(name)/mutant/rtl
	@patch -s -p1 -d $(SURVIVOR_DIR)/$(name)/mutant < $(SURVIVOR_CASES)/$(name).patch
	$(call survivor_view,rtl,$(SURVIVOR_DIR)/$(name)/reference)
	$(call survivor_view,$(SURVIVOR_DIR)/$(name)/mutant/rtl,$(SURVIVOR_DIR)/$(name)/candidate)
	@$(SYNTH) ref --top $(top) -o $(SURVIVOR_DIR)/$(name)/in/ref.v --findings $(SURVIVOR_DIR)/$(name)/in/findings.txt \
		$(SURVIVOR_DIR)/$(name)/reference/*.sv > $(SURVIVOR_DIR)/$(name)/ref.log 2>&1
	@$(SYNTH) --top $(top) $(addprefix --lib ,$(SLOW_LIBS)) --same-polarity --threads $(EQ_THREADS) \
		--stages $(SURVIVOR_DIR)/$(name)/in/stages -o $(SURVIVOR_DIR)/$(name)/in/net.v \
		$(SURVIVOR_DIR)/$(name)/candidate/*.sv > $(SURVIVOR_DIR)/$(name)/synth.log 2>&1
	@sed -e "s|@TOP@|$(top)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
		tools/survivor_proof.yaml > $(SURVIVOR_DIR)/$(name)/job.yaml
	@cd "$$(realpath $(SURVIVOR_DIR)/$(name))" && $(EQ) --config job.yaml > verdict.txt 2>&1; \
	status=$$?; \
	echo "$(name): exit $$status, expected $(expected)"; \
	grep -h 'Verdict' verdict.txt; \
	test $$status -eq $(expected)

# the project's own checks
# Layout scripts run in the layout tool. A check's simulation takes the file list in its folder, the
# bench last, and its log is left beside it.
CHECK_TCL = $(PNR) -exit
NETLIST_SIM_FLAGS := -nospecify

define check_sim
	@$(SIM) sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(3) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -v -E '^\s|warning' $(1)/sim.log | tail -n 14; \
	test $$status -eq 0 && grep -q -E '^[A-Z]+ PASS$$' $(1)/sim.log
endef
