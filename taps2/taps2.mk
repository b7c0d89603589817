# Two-tap derivative titmouse_dpd_taps2: release 1.3's frozen RTL with release 1.3.1's change and the derivative's own
# patch, laid out on its own outline by the release's flow, in build/taps2.

TAPS2 := build/taps2
TAPS2_TOP := titmouse_dpd_taps2
TAPS2_SRC := $(TAPS2)/src
TAPS2_PATCHES := eco/rtl.patch eco/tb.patch taps2/rtl.patch $(wildcard taps2/tb.patch)
TAPS2_SOURCES := $(patsubst rtl/%,$(TAPS2_SRC)/rtl/%,$(patsubst rtl/$(TOP).sv,rtl/$(TAPS2_TOP).sv,$(RTL)))

# Patched copies of the frozen RTL and the testbench
.PHONY: taps2-src
taps2-src: $(TAPS2_SRC)/patched
$(TAPS2_SRC)/patched: $(RTL) tb/titmouse_dpd_tb.sv $(TAPS2_PATCHES)
	rm -rf $(TAPS2_SRC)
	mkdir -p $(TAPS2_SRC)
	cp -r rtl tb $(TAPS2_SRC)/
	for patch in $(TAPS2_PATCHES); do patch -s -p1 -d $(TAPS2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	test -s $(TAPS2_SRC)/rtl/$(TAPS2_TOP).sv
	touch $@

# The release's flow targets on the derivative: make taps2-synth, taps2-place, taps2-final and so on run the target of
# the same name with the derivative's sources, settings and build folder.
TAPS2_FLOW_TARGETS := synth outline freeze-outline place cts grt route final checks check-flow check-floorplan \
  check-spares check-spares-doctored equiv equiv-synth equiv-place reports image layout-checks layout-report-slow \
  layout-report-fast route-overflow slvt-share utilization check-spares-final check-registers
TAPS2_MAKE := $(MAKE) --no-print-directory TOP=$(TAPS2_TOP) BUILD=$(TAPS2)/flow SOURCES="$(TAPS2_SOURCES)" \
  FLOW_CONFIG=flow/taps2/config.mk FROZEN_OUTLINE=flow/taps2/outline.mk
.PHONY: $(addprefix taps2-,$(TAPS2_FLOW_TARGETS))
$(addprefix taps2-,$(TAPS2_FLOW_TARGETS)): taps2-%: $(TAPS2_SRC)/patched
	$(TAPS2_MAKE) $*

# The derivative's bench vectors (generated, committed in tests/cases/taps2), and their update results against
# vectors that the model writes afresh at two taps
.PHONY: taps2-vectors check-results-taps2 check-results-taps2-doctored
taps2-vectors:
	python3 tests/cases/top/generate.py --taps2

check-results-taps2:
	python3 tests/cases/top/update_results.py --check --taps2 --scratch $(TAPS2)/model_vectors

# A copy of workload's vectors with bit 0 flipped in its first STAGED_COEF[0] read must fail, and the check must
# name that result
TAPS2_DOCTORED := $(TAPS2)/doctored_vectors
check-results-taps2-doctored:
	rm -rf $(TAPS2_DOCTORED)
	mkdir -p $(TAPS2_DOCTORED)
	cp tests/cases/taps2/workload_*.hex $(TAPS2_DOCTORED)/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
	  words = [n for n, line in enumerate(lines) if not line.startswith("//")]; \
	  first = next(k for k in range(0, len(words), 5) if int(lines[words[k]], 16) == 5 \
	    and int(lines[words[k + 1]], 16) == 0x80); \
	  n = words[first + 2]; lines[n] = f"{int(lines[n], 16) ^ 1:08x}"; \
	  open(path, "w").write("\n".join(lines) + "\n")' $(TAPS2_DOCTORED)/workload_ops.hex
	! cmp -s tests/cases/taps2/workload_ops.hex $(TAPS2_DOCTORED)/workload_ops.hex
	python3 tests/cases/top/update_results.py --check --taps2 --vectors $(TAPS2_DOCTORED) \
	  --scratch $(TAPS2)/model_vectors_doctored workload > $(TAPS2_DOCTORED)/check.txt; \
	  status=$$?; cat $(TAPS2_DOCTORED)/check.txt; \
	  test $$status -ne 0 && grep -q '^workload: FAIL, result .*STAGED_COEF\[0\]' $(TAPS2_DOCTORED)/check.txt
