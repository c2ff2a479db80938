# cases of ECO 1, written by the patched model together with the released cases, which stay unchanged
.PHONY: eco1-cases eco1-cases-check eco1-sim eco1-sim-control

eco1-cases: $(ECO1_SOURCE)/.patched
	cd $(ECO1_SOURCE) && python3 -m model.cases --out $(CURDIR)/tests/cases

eco1-cases-check: $(ECO1_SOURCE)/.patched
	cd $(ECO1_SOURCE) && python3 -m model.ekf_program --tracks 16 --frames 2
	cd $(ECO1_SOURCE) && python3 -m model.cases --out $(CURDIR)/tests/cases --check

# the patched bench in the simulator, every run of the ECO's top
ECO1_BENCH_DIR ?= $(ECO1_DIR)
ECO1_TOP_SOURCES = $(shell python3 scripts/design_info.py files designs/ekf_top_eco1.json) $(wildcard tb/models/*.sv) \
	$(shell python3 scripts/design_info.py bench-files designs/ekf_top_eco1.json)

eco1-sim: $(ECO1_SOURCE)/.patched
	$(call bench_runs,$(ECO1_BENCH_DIR)/sim,$(ECO1_TOP_SOURCES),designs/ekf_top_eco1.json)
	@! grep -q '^FAIL' $(ECO1_BENCH_DIR)/sim/verdicts.txt

# The patched bench and model on the released RTL must fail the runs that hold the ECO's cases and pass the
# others, or a check of the ECO could not have seen the change.
ECO1_CONTROL := $(ECO1_BENCH_DIR)/control
ECO1_CONTROL_FAILS := +test=core_reset +test=faults

$(ECO1_CONTROL)/.patched: $(ECO1_SOURCE)/.patched
	rm -rf $(ECO1_CONTROL)
	mkdir -p $(ECO1_CONTROL)
	cp -r rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $(ECO1_CONTROL)/
	touch $@

eco1-sim-control: $(ECO1_CONTROL)/.patched
	$(call bench_runs,$(ECO1_CONTROL)/sim,$(subst $(ECO1_SOURCE)/,$(ECO1_CONTROL)/,$(ECO1_TOP_SOURCES)),designs/ekf_top_eco1.json)
	@for run in $(ECO1_CONTROL_FAILS); do \
		grep -h '^error' $(ECO1_CONTROL)/sim/$${run#+}.log | head -n 12; \
	done
	@test "$$(grep '^FAIL' $(ECO1_CONTROL)/sim/verdicts.txt | cut -d ' ' -f 2 | sort | xargs)" = "$(ECO1_CONTROL_FAILS)"
