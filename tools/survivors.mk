# every output of the top in every cycle, the RTL against each mutant of the partition
# The mutant acts in u_part0 alone: its patched modules are renamed and only that instance of a copy of the
# top takes them. Survivors must not differ in any run, and each control must differ in some run.
SURVIVOR_SIMULATOR ?= signoff
SURVIVOR_SEED ?= 1
# A run of the team's simulator takes about two cores while it compiles, so it runs two variants at a time.
SURVIVOR_JOBS ?= $(if $(filter team,$(SURVIVOR_SIMULATOR)),2,4)
SURVIVOR_MUTANTS := survivor_02 survivor_09 survivor_21 survivor_27 survivor_29
SURVIVOR_CONTROLS := control_09 control_21
SURVIVOR_OUTPUTS_DIR = $(BUILD)/survivors/$(SURVIVOR_SIMULATOR)_seed$(SURVIVOR_SEED)
SURVIVOR_BENCH := $(wildcard tb/models/*.sv) $(BENCH_FILES) $(SURVIVOR_CASES)/output_log.sv
SURVIVOR_VARIANTS = rtl $(SURVIVOR_MUTANTS) $(SURVIVOR_CONTROLS)
variant = $(SURVIVOR_OUTPUTS_DIR)/$*
survivor_run_name = sed -e 's/^+test=//' -e 's/[^A-Za-z0-9_]/_/g'
SURVIVOR_RUNS := $(shell python3 scripts/design_info.py plusargs designs/ekf_top.json | $(survivor_run_name))

# signoff: Verilator, in which the sign-off command runs the bench, with its options for unknown values.
# Registers and memories that no reset sets start random from the seed, and both designs draw the same
# values, since a draw depends on the seed and the instance path alone. The C++ is built without
# optimization: a build then takes 2 minutes in place of 15, and the twelve runs 2 minutes in place of 20 s.
define survivor_build_signoff
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
		--top-module survivor_output_log -o bench --Mdir $(1)/obj -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		-f $(1)/files.f $(SURVIVOR_BENCH) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef
survivor_run_signoff = $(1)/obj/bench +verilator+seed+$(SURVIVOR_SEED) +verilator+rand+reset+2

# team: the team's simulator, in four states, so registers that no reset sets start unknown and the seed
# changes nothing that the bench reads
define survivor_build_team
	@$(SIM) sim -f $(1)/files.f $(SURVIVOR_BENCH) --top survivor_output_log --timescale 1ns/1ps --lint-only \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef
survivor_run_team = $(SIM) sim -f $(1)/files.f $(SURVIVOR_BENCH) --top survivor_output_log --timescale 1ns/1ps \
	--threads 1 --build-threads 1 --seed $(SURVIVOR_SEED)

.PHONY: survivor-outputs $(addprefix survivor-output-,rtl $(SURVIVOR_MUTANTS) $(SURVIVOR_CONTROLS))
survivor-outputs:
	@echo "outputs of the top, $(SURVIVOR_SIMULATOR), seed $(SURVIVOR_SEED), into $(SURVIVOR_OUTPUTS_DIR)"
	@rm -rf $(SURVIVOR_OUTPUTS_DIR)
	@$(MAKE) --no-print-directory -j $(SURVIVOR_JOBS) $(addprefix survivor-output-,$(SURVIVOR_VARIANTS))
	@set -o pipefail; python3 scripts/survivor_outputs.py --dir $(SURVIVOR_OUTPUTS_DIR) --runs $(SURVIVOR_RUNS) \
		--survivors $(SURVIVOR_MUTANTS) --controls $(SURVIVOR_CONTROLS) | tee $(SURVIVOR_OUTPUTS_DIR)/table.txt

$(addprefix survivor-output-,$(SURVIVOR_VARIANTS)): survivor-output-%: scripts/survivor_copy.py
	@rm -rf $(variant)
	@mkdir -p $(variant)
	@if [ "$*" = rtl ]; then \
		printf '%s\n' $(TOP_RTL) > $(variant)/files.f; \
	else \
		mkdir -p $(variant)/source && cp -r rtl $(variant)/source/rtl && \
		patch -s -p1 --no-backup-if-mismatch -d $(variant)/source < $(SURVIVOR_CASES)/$*.patch && \
		python3 scripts/survivor_copy.py --design designs/ekf_top.json --partition designs/ekf_partition.json \
			--mutant $(variant)/source/rtl --instance u_part0 --out $(variant); \
	fi
	$(call survivor_build_$(SURVIVOR_SIMULATOR),$(variant))
	@while read -r run; do \
		name=$$(echo "$$run" | $(survivor_run_name)); \
		$(call survivor_run_$(SURVIVOR_SIMULATOR),$(variant)) $$run +period_ns=$(CORE_PERIOD_NS) \
			+outputs=$(variant)/$$name.outputs > $(variant)/$$name.log 2>&1; \
		echo $$? > $(variant)/$$name.status; \
	done < <(python3 scripts/design_info.py plusargs designs/ekf_top.json)
	@echo "$*: $$(grep -l 'BENCH PASS' $(variant)/*.log | wc -l) of $(words $(SURVIVOR_RUNS)) runs end BENCH PASS"
