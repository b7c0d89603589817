# Functional ECO of release 1.2: the patched RTL and testbench, their synthesis, and the ECO stage on the routed
# database of release 1.1

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Patched copies of the frozen RTL and the testbench
.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(RTL) tb/titmouse_dpd_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Vectors of release 1.2 (generated, committed in eco/cases/top) and the bench on the patched copies
.PHONY: eco-vectors check-results-eco eco-bench
eco-vectors:
	python3 tests/cases/top/generate.py --eco

check-results-eco:
	python3 tests/cases/top/update_results.py --check --eco

eco-bench: eco-src
	python3 tests/run_bench.py --src $(ECO_SRC) --runs eco/design.json
