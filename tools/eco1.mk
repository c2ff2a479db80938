# registers whose next state differs between two netlists of the partition, registers paired by name
# The sweep ends with exit 0 when every point is equal, and with exit 2 when it has listed every point
# that differs, so the reader of its report decides.
ECO1_EQ_DIR = $(ECO1_DIR)/eq

# arguments: folder, golden netlist, candidate netlist, candidate's register record, list
define eq_registers
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@cp $(2) $(1)/in/golden.v
	@cp $(3) $(1)/in/candidate.v
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" tools/eq_registers.yaml > $(1)/job.yaml
	@cd "$$(realpath $(1))" && $(EQ) --config job.yaml > verdict.txt 2>&1; echo "exit $$?" >> verdict.txt
	@grep -h -E 'Verdict|diagnosis: points' $(1)/verdict.txt | cut -c 1-400
	python3 tools/eq_changed_registers.py $(1)/report.json $(4) $(5)
endef

ECO1_REGISTERS = $(dir $(ECO1_PARTITION_NETLIST))registers.tsv
RELEASE_REGISTERS = $(dir $(PARTITION_NETLIST))registers.tsv

$(ECO1_CHANGED): $(PARTITION_NETLIST) $(ECO1_PARTITION_NETLIST) tools/eq_registers.yaml tools/eq_changed_registers.py
	@cmp -s <(cut -f 1 $(RELEASE_REGISTERS)) <(cut -f 1 $(ECO1_REGISTERS)) \
		|| { echo "the two syntheses keep different registers"; exit 1; }
	$(call eq_registers,$(ECO1_EQ_DIR)/registers,$(PARTITION_NETLIST),$(ECO1_PARTITION_NETLIST),$(ECO1_REGISTERS),$@)

# The sweep must name no register for the release against itself, and some for a release netlist with
# its first XOR2 turned into an XNOR2.
.PHONY: eco1-registers-check
eco1-registers-check: $(PARTITION_NETLIST) tools/eq_registers.yaml tools/eq_changed_registers.py
	$(call eq_registers,$(ECO1_EQ_DIR)/same,$(PARTITION_NETLIST),$(PARTITION_NETLIST),$(RELEASE_REGISTERS),$(ECO1_EQ_DIR)/same.txt)
	test ! -s $(ECO1_EQ_DIR)/same.txt
	sed '0,/ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(PARTITION_NETLIST) > $(ECO1_EQ_DIR)/planted.v
	! cmp -s $(PARTITION_NETLIST) $(ECO1_EQ_DIR)/planted.v
	$(call eq_registers,$(ECO1_EQ_DIR)/planted,$(PARTITION_NETLIST),$(ECO1_EQ_DIR)/planted.v,$(RELEASE_REGISTERS),$(ECO1_EQ_DIR)/planted.txt)
	test -s $(ECO1_EQ_DIR)/planted.txt
