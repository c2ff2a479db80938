# the patched bench in the simulator, every run of the ECO's top
.PHONY: eco2-sim eco2-sim-control

ECO2_BENCH_DIR ?= $(ECO2_DIR)
ECO2_TOP_SOURCES = $(shell python3 scripts/design_info.py files designs/ekf_top_eco2.json) $(wildcard tb/models/*.sv) \
	$(shell python3 scripts/design_info.py bench-files designs/ekf_top_eco2.json)

eco2-sim: $(ECO2_SOURCE)/.patched
	$(call bench_runs,$(ECO2_BENCH_DIR)/sim,$(ECO2_TOP_SOURCES),designs/ekf_top_eco2.json)
	@! grep -q '^FAIL' $(ECO2_BENCH_DIR)/sim/verdicts.txt

# The patched bench on release 1.1's RTL must fail every run, because the bus monitor runs in all of them
# and the released slave holds ahb_readyout low with the bus idle through the first reset. ahb_reset must
# also report each of the ECO's own checks, so that none hides behind the monitor's finding.
ECO2_CONTROL := $(ECO2_BENCH_DIR)/control
ECO2_CONTROL_FAILS := +test=workload +test=frame64 +test=random256 +test=backpressure +test=same_track \
	+test=core_reset +test=fabric_reset +test=commit +test=copy_reset +test=faults +test=ahb_reset +test=cancel
ECO2_CONTROL_FINDINGS := 'write to SHADOW 0 accepted' 'IDLE transfers from' 'write to SHADOW 1 in reset' \
	'byte write to SHADOW 2 meeting the reset' 'read of SHADOW 1 in reset' 'write to SHADOW 3 in the lockout' \
	'STATUS read after the reset'

$(ECO2_CONTROL)/.patched: $(ECO1_SOURCE)/.patched $(ECO2_SOURCE)/.patched
	rm -rf $(ECO2_CONTROL)
	mkdir -p $(ECO2_CONTROL)
	cp -r $(ECO1_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/model $(ECO2_CONTROL)/
	touch $@

eco2-sim-control: $(ECO2_CONTROL)/.patched
	$(call bench_runs,$(ECO2_CONTROL)/sim,$(subst $(ECO2_SOURCE)/,$(ECO2_CONTROL)/,$(ECO2_TOP_SOURCES)),designs/ekf_top_eco2.json)
	@grep -h '^error' $(ECO2_CONTROL)/sim/test=ahb_reset.log
	@test "$$(grep '^FAIL' $(ECO2_CONTROL)/sim/verdicts.txt | cut -d ' ' -f 2 | LC_ALL=C sort | xargs)" = \
		"$$(printf '%s\n' $(ECO2_CONTROL_FAILS) | LC_ALL=C sort | xargs)"
	@for finding in $(ECO2_CONTROL_FINDINGS); do \
		grep -qF ": $$finding" $(ECO2_CONTROL)/sim/test=ahb_reset.log || { echo "ahb_reset did not report: $$finding"; exit 1; }; \
	done
