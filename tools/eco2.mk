# registers whose next state differs between the released and the patched top, registers paired by name
# The register lists may differ only by the registers that the ECO removes. Each of those becomes a free
# input of the released netlist (with the same unread input added to the patched one), so that every
# other register pairs and a cone that read a removed register counts as changed. The sweep ends as
# in ECO 1, with exit 0 or with exit 2 once every point that differs is listed.
ECO2_EQ_DIR = $(ECO2_DIR)/eq
ECO2_REGISTERS = $(dir $(ECO2_TOP_NETLIST))registers.tsv
RELEASE_TOP_REGISTERS = $(dir $(TOP_NETLIST))registers.tsv
ECO2_PARTITION_LIB = $(ECO2_PARTITION_DIR)/ekf_partition_SS.lib
ECO2_JOB_LIBERTY = liberty_files: [$(EQ_LIBERTY), 'in/ekf_partition.lib']
ECO2_JOB_END = "threads: $(EQ_THREADS)" "budget_wall_s: 1800" "report_json: report.json" "log_file: eq.log"

$(ECO2_CHANGED): $(TOP_NETLIST) $(ECO2_TOP_NETLIST) $(ECO2_PARTITION_LIB) flow/ekf_top/eco2_free_register.py \
		tools/eq_changed_registers.py
	@removed="$$(comm -23 <(grep -v '^#' $(RELEASE_TOP_REGISTERS) | cut -f 1 | sort) <(grep -v '^#' $(ECO2_REGISTERS) | cut -f 1 | sort))"; \
	added="$$(comm -13 <(grep -v '^#' $(RELEASE_TOP_REGISTERS) | cut -f 1 | sort) <(grep -v '^#' $(ECO2_REGISTERS) | cut -f 1 | sort))"; \
	if [ -n "$$added" ] || [ "$$(echo $$removed)" != "$(sort $(ECO2_REMOVED_REGISTERS))" ]; then \
		echo "the syntheses differ in registers other than $(ECO2_REMOVED_REGISTERS): removed $$removed, added $$added"; exit 1; \
	fi
	@rm -rf $(ECO2_EQ_DIR)/registers
	@mkdir -p $(ECO2_EQ_DIR)/registers/in
	@cp $(TOP_NETLIST) $(ECO2_EQ_DIR)/registers/in/golden.v
	@cp $(ECO2_TOP_NETLIST) $(ECO2_EQ_DIR)/registers/in/candidate.v
	@for source in $(ECO2_REMOVED_REGISTERS); do \
		port=removed_$$(echo $$source | tr -c 'A-Za-z0-9_\n' '_'); \
		instance=$$(awk -F '\t' -v source=$$source '$$1 == source {print $$3}' $(RELEASE_TOP_REGISTERS)); \
		python3 flow/ekf_top/eco2_free_register.py $(ECO2_EQ_DIR)/registers/in/golden.v $(ECO2_EQ_DIR)/registers/edit.v \
			ekf_top $$port --register "$$instance" && mv $(ECO2_EQ_DIR)/registers/edit.v $(ECO2_EQ_DIR)/registers/in/golden.v \
		&& python3 flow/ekf_top/eco2_free_register.py $(ECO2_EQ_DIR)/registers/in/candidate.v $(ECO2_EQ_DIR)/registers/edit.v \
			ekf_top $$port && mv $(ECO2_EQ_DIR)/registers/edit.v $(ECO2_EQ_DIR)/registers/in/candidate.v || exit 1; \
		echo "$$instance of the released top is cut into the input $$port"; \
	done
	@cp $(ECO2_PARTITION_LIB) $(ECO2_EQ_DIR)/registers/in/ekf_partition.lib
	@printf '%s\n' "input_paths: ['in/golden.v', 'in/candidate.v']" "verilog_design1_top: ekf_top" "verilog_design2_top: ekf_top" \
		"$(ECO2_JOB_LIBERTY)" "registers: paired" "clock: [core_clk, fabric_clk]" "control_rule: off" "search: points" \
		"max_reported_differences: 100000" $(ECO2_JOB_END) > $(ECO2_EQ_DIR)/registers/job.yaml
	@cd "$$(realpath $(ECO2_EQ_DIR)/registers)" && $(EQ) --config job.yaml > verdict.txt 2>&1; echo "exit $$?" >> verdict.txt
	@grep -h -E 'Verdict|diagnosis: points' $(ECO2_EQ_DIR)/registers/verdict.txt | cut -c 1-400
	@cat $(RELEASE_TOP_REGISTERS) $(ECO2_REGISTERS) > $(ECO2_EQ_DIR)/registers/records.tsv
	python3 tools/eq_changed_registers.py $(ECO2_EQ_DIR)/registers/report.json $(ECO2_EQ_DIR)/registers/records.tsv $@

# equivalence of the patched top
# The RTL is proved against the synthesized netlist with the partitions as black boxes and the synthesis
# stages as hints, and that netlist against the ECO layout's, register by register with scan held off
# and the scan outputs taken off both. Several clocks turn the control rule off in both jobs.
ECO2_EQ_NETLIST ?= $(ECO2_TOP_DIR)/final.v

.PHONY: eco2-eq eco2-eq-rtl eco2-eq-layout
eco2-eq: eco2-eq-rtl eco2-eq-layout

eco2-eq-rtl: $(ECO2_TOP_NETLIST)
	@rm -rf $(ECO2_EQ_DIR)/rtl
	@mkdir -p $(ECO2_EQ_DIR)/rtl/in
	@echo "equivalence of $(ECO2_TOP_NETLIST) with the patched RTL"
	@$(SYNTH) ref --top ekf_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox ekf_partition -o $(ECO2_EQ_DIR)/rtl/in/ref.v \
		--findings $(ECO2_EQ_DIR)/rtl/in/findings.txt $(ECO2_TOP_RTL) > $(ECO2_EQ_DIR)/rtl/ref.log 2>&1 \
		|| { tail -n 20 $(ECO2_EQ_DIR)/rtl/ref.log; exit 1; }
	@cp $(ECO2_TOP_NETLIST) $(ECO2_EQ_DIR)/rtl/in/net.v
	@cp -r $(dir $(ECO2_TOP_NETLIST))stages $(ECO2_EQ_DIR)/rtl/in/stages
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: ekf_top" "verilog_design2_top: ekf_top" "liberty_files: [$(EQ_LIBERTY)]" "mode: replace" \
		"golden_x: dont_care" "coarse_cells: true" "clock: [core_clk, fabric_clk]" "control_rule: off" "constants: {scan_en: 0}" \
		"hints: ['in/stages']" $(ECO2_JOB_END) > $(ECO2_EQ_DIR)/rtl/job.yaml
	@cd "$$(realpath $(ECO2_EQ_DIR)/rtl)" && $(EQ) --config job.yaml > verdict.txt 2>&1 || { tail -n 20 verdict.txt; exit 1; }
	@grep -h 'Verdict' $(ECO2_EQ_DIR)/rtl/verdict.txt

eco2-eq-layout: $(ECO2_TOP_NETLIST) $(ECO2_EQ_NETLIST) $(ECO2_PARTITION_LIB) tools/netlist_drop_ports.py
	@rm -rf $(ECO2_EQ_DIR)/layout
	@mkdir -p $(ECO2_EQ_DIR)/layout/in
	@echo "equivalence of $(ECO2_EQ_NETLIST) with $(ECO2_TOP_NETLIST)"
	@python3 tools/netlist_drop_ports.py $(ECO2_TOP_NETLIST) $(ECO2_EQ_DIR)/layout/in/synth.v ekf_top scan_out
	@python3 tools/netlist_drop_ports.py $(ECO2_EQ_NETLIST) $(ECO2_EQ_DIR)/layout/in/layout.v ekf_top scan_out
	@cp $(ECO2_PARTITION_LIB) $(ECO2_EQ_DIR)/layout/in/ekf_partition.lib
	@printf '%s\n' "input_paths: ['in/synth.v', 'in/layout.v']" "verilog_design1_top: ekf_top" "verilog_design2_top: ekf_top" \
		"$(ECO2_JOB_LIBERTY)" "registers: paired" "clock: [core_clk, fabric_clk]" "constants: {scan_en: 0}" "control_rule: off" \
		$(ECO2_JOB_END) > $(ECO2_EQ_DIR)/layout/job.yaml
	@cd "$$(realpath $(ECO2_EQ_DIR)/layout)" && $(EQ) --config job.yaml > verdict.txt 2>&1 || { tail -n 20 verdict.txt; exit 1; }
	@grep -h 'Verdict' $(ECO2_EQ_DIR)/layout/verdict.txt
