# cases of ECO 1, written by the patched model together with the released cases, which stay unchanged
.PHONY: eco1-cases eco1-cases-check

eco1-cases: $(ECO1_SOURCE)/.patched
	cd $(ECO1_SOURCE) && python3 -m model.cases --out $(CURDIR)/tests/cases

eco1-cases-check: $(ECO1_SOURCE)/.patched
	cd $(ECO1_SOURCE) && python3 -m model.ekf_program --tracks 16 --frames 2
	cd $(ECO1_SOURCE) && python3 -m model.cases --out $(CURDIR)/tests/cases --check
