# Two-tap derivative titmouse_dpd_taps2: the patched RTL of titmouse_dpd with the derivative's own patches, laid out on
# its own outline by the release's flow, in build/taps2.

TAPS2 := build/taps2
TAPS2_TOP := titmouse_dpd_taps2
TAPS2_SRC := $(TAPS2)/src
TAPS2_PATCHES := eco/rtl.patch eco/tb.patch release/rtl.patch taps2/rtl.patch taps2/detector.patch taps2/tb.patch
TAPS2_SOURCES := $(patsubst rtl/%,$(TAPS2_SRC)/rtl/%,$(patsubst rtl/$(TOP).sv,rtl/$(TAPS2_TOP).sv,$(FROZEN_RTL)))

# Patched copies of the frozen RTL and the testbench
.PHONY: taps2-src
taps2-src: $(TAPS2_SRC)/patched
# The copy is made aside and only files whose content changed replace those in the folder, so that a change to the
# bench alone does not redo synthesis and layout.
$(TAPS2_SRC)/patched: $(FROZEN_RTL) tb/titmouse_dpd_tb.sv $(TAPS2_PATCHES)
	rm -rf $(TAPS2)/src_new
	mkdir -p $(TAPS2)/src_new $(TAPS2_SRC)
	cp -r rtl tb $(TAPS2)/src_new/
	for patch in $(TAPS2_PATCHES); do patch -s -p1 -d $(TAPS2)/src_new --no-backup-if-mismatch < $$patch || exit 1; done
	test -s $(TAPS2)/src_new/rtl/$(TAPS2_TOP).sv
	rsync -rc --delete --exclude patched $(TAPS2)/src_new/ $(TAPS2_SRC)/
	rm -rf $(TAPS2)/src_new
	touch $@

# The release's flow targets on the derivative: make taps2-synth, taps2-place, taps2-final and so on run the target of
# the same name with the derivative's sources, settings and build folder.
TAPS2_FLOW_TARGETS := synth outline freeze-outline place cts grt route final check-flow check-floorplan \
  check-spares check-spares-doctored equiv equiv-synth equiv-place reports image layout-checks layout-report-slow \
  layout-report-fast route-overflow slvt-share utilization check-spares-final check-registers rx-window-slow \
  rx-window-fast $(CLOCK_SLEW_CHECKS) clock-slew-doctored
TAPS2_MAKE := $(MAKE) --no-print-directory TOP=$(TAPS2_TOP) BUILD=$(TAPS2)/flow SOURCES="$(TAPS2_SOURCES)" \
  FLOW_CONFIG=flow/taps2/config.mk FROZEN_OUTLINE=flow/taps2/outline.mk
.PHONY: $(addprefix taps2-,$(TAPS2_FLOW_TARGETS))
$(addprefix taps2-,$(TAPS2_FLOW_TARGETS)): taps2-%: $(TAPS2_SRC)/patched
	$(TAPS2_MAKE) $*

# Supply bumps of the derivative's outline, written from its final DEF like the release's
.PHONY: taps2-bumps
taps2-bumps: taps2-final scripts/bumps.py
	python3 scripts/bumps.py $(TAPS2)/flow/results/6_final.def -o signoff/bumps_taps2.toml

# Four-state reset simulation on the derivative's RTL, synthesized and final netlists, and scan shift through every
# chain of its final netlist
TAPS2_DEFINES := -D DUT_MODULE=$(TAPS2_TOP)
TAPS2_FOURSTATE := $(TAPS2)/fourstate
.PHONY: taps2-fourstate taps2-scan-shift
taps2-fourstate: $(TAPS2_SRC)/patched
	mkdir -p $(TAPS2_FOURSTATE)
	sed 's#^rtl/$(TOP).sv$$#rtl/$(TAPS2_TOP).sv#; s#^rtl/#$(TAPS2_SRC)/rtl/#' tests/fourstate/rtl.f > $(TAPS2_FOURSTATE)/rtl.f
	grep -q '^$(TAPS2_SRC)/rtl/$(TAPS2_TOP).sv$$' $(TAPS2_FOURSTATE)/rtl.f
	$(MAKE) --no-print-directory fourstate-rtl fourstate-synth fourstate-stitched FOURSTATE_DEFINES="$(TAPS2_DEFINES)" \
	  FOURSTATE_BUILD=$(TAPS2_FOURSTATE) FOURSTATE_RTL_FILES=$(TAPS2_FOURSTATE)/rtl.f \
	  FOURSTATE_NETLIST=$(TAPS2)/flow/synth/$(TAPS2_TOP).v FOURSTATE_STITCHED=$(TAPS2)/flow/results/6_final.v
taps2-scan-shift: taps2-final
	$(MAKE) --no-print-directory scan-shift SCAN_DEFINES="$(TAPS2_DEFINES)" SCAN_NETLIST=$(TAPS2)/flow/results/6_final.v \
	  SCAN_BUILD=$(TAPS2)/scan

# Hand-off views of the derivative, in a folder of their own, and their checks
TAPS2_VIEWS := $(MAKE) --no-print-directory TOP=$(TAPS2_TOP) HANDOFF=$(TAPS2)/handoff HANDOFF_WORK=$(TAPS2)/handoff_work \
  HANDOFF_CHECK=$(TAPS2)/handoff_check SHIP_RESULTS=$(abspath $(TAPS2)/flow/results)
.PHONY: taps2-views taps2-views-check
taps2-views: taps2-final
	$(TAPS2_VIEWS) views
taps2-views-check: taps2-views
	$(TAPS2_VIEWS) views-check

# Picture of the derivative's placed block, as the README's for the release
doc/layout_taps2.png: $(TAPS2)/flow/results/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(TAPS2)/flow/results/3_place.def --lef $(CELL_LEFS) -o $@

# Reach of the derivative's spare cells, as for the release
.PHONY: taps2-spare-reach
taps2-spare-reach: taps2-views
	$(TAPS2_MAKE) spare-reach SPARE_LIST=$(TAPS2)/handoff/$(TAPS2_TOP)_spares.tsv

# The project's own checks on the derivative: the placed design against the floorplan and scan targets, then the
# final layout
.PHONY: taps2-checks taps2-clean
taps2-checks: $(TAPS2_SRC)/patched
	status=0; \
	$(TAPS2_MAKE) -k checks || status=1; \
	$(MAKE) -k taps2-layout-checks || status=1; \
	$(MAKE) taps2-fourstate || status=1; \
	$(MAKE) taps2-scan-shift || status=1; \
	$(MAKE) -k taps2-views-check || status=1; \
	$(MAKE) taps2-spare-reach || status=1; \
	exit $$status

taps2-clean:
	rm -rf $(TAPS2)

# The update engine's unit bench on the derivative's RTL, with the derivative's detector, at each tap count, then the
# alignment loop closed on the model at two taps (delays 0 and 1)
TAPS2_UNIT := $(TAPS2)/unit
.PHONY: taps2-unit taps2-converge
taps2-unit: $(TAPS2_SRC)/patched
	$(MAKE) --no-print-directory -j 3 -C tests/unit/update_engine test JOBS=1 BUILD=$(abspath $(TAPS2_UNIT)) \
	  RTL_DIR=$(abspath $(TAPS2_SRC))/rtl CASES=$(CURDIR)/tests/cases/update_engine_taps2 DETECTOR=collapsed \
	  CONVERGE="--taps 2 --delays 0,1 --workers 4"

# Mutants of the detector's own logic in the patched RTL, each of which the unit bench must catch
.PHONY: taps2-detector-mutants
taps2-detector-mutants: $(TAPS2_SRC)/patched
	python3 tests/unit/update_engine/detector_mutants.py --rtl $(TAPS2_SRC)/rtl --build $(TAPS2)/detector_mutants \
	  --jobs 6

# The alignment loop at two taps, at delays 0 and 1, 0 and 4 and 0 and 15, each with the detector's sign inverted
# too, which must fail every walk and sweep. Every run goes, and the target fails if any of them did.
TAPS2_CONVERGE_DELAYS := 0,1 0,4 0,15
taps2-converge:
	mkdir -p $(TAPS2)/converge
	status=0; \
	for delays in $(TAPS2_CONVERGE_DELAYS); do \
	  log=$(TAPS2)/converge/delays_$$delays.log; \
	  python3 tests/unit/update_engine/converge.py --taps 2 --delays $$delays --detector collapsed --workers 4 \
	    > $$log 2>&1 || status=1; \
	  echo "delays $$delays: $$(tail -2 $$log | tr '\n' ' ')"; \
	  log=$(TAPS2)/converge/delays_$${delays}_flip.log; \
	  python3 tests/unit/update_engine/converge.py --taps 2 --delays $$delays --detector collapsed --workers 4 --flip \
	    --all-fail > $$log 2>&1 || status=1; \
	  echo "delays $$delays, flipped: $$(tail -2 $$log | tr '\n' ' ')"; \
	done; \
	log=$(TAPS2)/converge/weak.log; \
	python3 tests/unit/update_engine/converge.py --taps 2 --delays 0,1 --detector collapsed --workers 4 --weak \
	  > $$log 2>&1 || status=1; \
	echo "weak loops: $$(tail -1 $$log)"; \
	exit $$status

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

# The derivative's layout, rebuilt at this commit, against the digest recorded from its release build. The
# doctored copy flips one spare gate and moves one load to another net, and the check must name both parts.
TAPS2_DIGEST := runs/release_1_7_taps2_layout.digest
TAPS2_FINAL_DEF := $(TAPS2)/flow/results/6_final.def
.PHONY: taps2-release-digest taps2-release-digest-doctored
taps2-release-digest: scripts/layout_digest.py $(TAPS2_DIGEST)
	test -s $(TAPS2_FINAL_DEF)
	python3 scripts/layout_digest.py $(TAPS2_FINAL_DEF) --check $(TAPS2_DIGEST)
taps2-release-digest-doctored: scripts/layout_digest.py $(TAPS2_DIGEST)
	test -s $(TAPS2_FINAL_DEF)
	mkdir -p $(TAPS2)/digest_doctored
	sed -e '/^    - spare_csr0_nand2_1 /{s/ ) FS ;/ ) S ;/;t;s/ ) S ;/ ) FS ;/;t;s/ ) N ;/ ) FN ;/;t;s/ ) FN ;/ ) N ;/;}' -e '0,/ ( spare_grid_r0c0_nand2_0 A )/s///' \
	  -e '0,/^\( *- scan_en ( PIN scan_en )\)/s//\1 ( spare_grid_r0c0_nand2_0 A )/' $(TAPS2_FINAL_DEF) \
	  > $(TAPS2)/digest_doctored/digest.def
	python3 scripts/layout_digest.py $(TAPS2)/digest_doctored/digest.def --check $(TAPS2_DIGEST) \
	  > $(TAPS2)/digest_doctored/digest.txt; status=$$?; cat $(TAPS2)/digest_doctored/digest.txt; test $$status -ne 0 \
	  && grep -q 'FAIL components' $(TAPS2)/digest_doctored/digest.txt \
	  && grep -q 'FAIL connections' $(TAPS2)/digest_doctored/digest.txt \
	  && ! grep -q 'FAIL supply_connections' $(TAPS2)/digest_doctored/digest.txt
