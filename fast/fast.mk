# Speed grade titmouse_dpd_fast: the patched RTL of titmouse_dpd with the grade's own patch, at 1.152 GHz with its own
# constraints, laid out on its own outline by the release's flow, in build/fast.

FAST := build/fast
FAST_TOP := titmouse_dpd_fast
FAST_SRC := $(FAST)/src
FAST_PATCHES := eco/rtl.patch release/rtl.patch fast/rtl.patch fast/tb.patch
FAST_SOURCES := $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(patsubst rtl/$(TOP).sv,rtl/$(FAST_TOP).sv,$(FROZEN_RTL)))

# Patched copies of the frozen RTL and the testbench
.PHONY: fast-src
fast-src: $(FAST_SRC)/patched
# The copy is made aside and only files whose content changed replace those in the folder, so that a change to the
# bench alone does not redo synthesis and layout.
$(FAST_SRC)/patched: $(FROZEN_RTL) tb/titmouse_dpd_tb.sv $(FAST_PATCHES)
	rm -rf $(FAST)/src_new
	mkdir -p $(FAST)/src_new $(FAST_SRC)
	cp -r rtl tb $(FAST)/src_new/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST)/src_new --no-backup-if-mismatch < $$patch || exit 1; done
	test -s $(FAST)/src_new/rtl/$(FAST_TOP).sv
	rsync -rc --delete --exclude patched $(FAST)/src_new/ $(FAST_SRC)/
	rm -rf $(FAST)/src_new
	touch $@

# The release's flow targets on the grade: make fast-synth, fast-place, fast-final and so on run the target of
# the same name with the grade's sources, settings and build folder.
FAST_FLOW_TARGETS := synth outline freeze-outline place cts grt route final check-flow check-floorplan \
  check-spares check-spares-doctored equiv equiv-synth equiv-place reports image layout-checks layout-report-slow \
  layout-report-fast route-overflow slvt-share utilization check-spares-final check-registers rx-window-slow \
  rx-window-fast port-registers port-registers-doctored \
  $(CLOCK_SLEW_CHECKS) clock-slew-doctored
FAST_MAKE := $(MAKE) --no-print-directory TOP=$(FAST_TOP) BUILD=$(FAST)/flow SOURCES="$(FAST_SOURCES)" \
  FLOW_CONFIG=flow/fast/config.mk FROZEN_OUTLINE=flow/fast/outline.mk CONSTRAINTS=constraints/fast
.PHONY: $(addprefix fast-,$(FAST_FLOW_TARGETS))
$(addprefix fast-,$(FAST_FLOW_TARGETS)): fast-%: $(FAST_SRC)/patched
	$(FAST_MAKE) $*

# Supply bumps of the grade's outline, written from its final DEF like the release's
.PHONY: fast-bumps
fast-bumps: fast-final scripts/bumps.py
	python3 scripts/bumps.py $(FAST)/flow/results/6_final.def -o signoff/bumps_fast.toml

# Four-state reset simulation on the grade's RTL, synthesized and final netlists, and scan shift through every
# chain of its final netlist
FAST_DEFINES := -D DUT_MODULE=$(FAST_TOP)
FAST_FOURSTATE := $(FAST)/fourstate
.PHONY: fast-fourstate fast-scan-shift
fast-fourstate: $(FAST_SRC)/patched
	mkdir -p $(FAST_FOURSTATE)
	sed 's#^rtl/$(TOP).sv$$#rtl/$(FAST_TOP).sv#; s#^rtl/#$(FAST_SRC)/rtl/#' tests/fourstate/rtl.f > $(FAST_FOURSTATE)/rtl.f
	grep -q '^$(FAST_SRC)/rtl/$(FAST_TOP).sv$$' $(FAST_FOURSTATE)/rtl.f
	$(MAKE) --no-print-directory fourstate-rtl fourstate-synth fourstate-stitched FOURSTATE_DEFINES="$(FAST_DEFINES)" \
	  FOURSTATE_BUILD=$(FAST_FOURSTATE) FOURSTATE_RTL_FILES=$(FAST_FOURSTATE)/rtl.f \
	  FOURSTATE_NETLIST=$(FAST)/flow/synth/$(FAST_TOP).v FOURSTATE_STITCHED=$(FAST)/flow/results/6_final.v
fast-scan-shift: fast-final
	$(MAKE) --no-print-directory scan-shift SCAN_DEFINES="$(FAST_DEFINES)" SCAN_NETLIST=$(FAST)/flow/results/6_final.v \
	  SCAN_BUILD=$(FAST)/scan

# Hand-off views of the grade, in a folder of their own, and their checks
FAST_VIEWS := $(MAKE) --no-print-directory TOP=$(FAST_TOP) HANDOFF=$(FAST)/handoff HANDOFF_WORK=$(FAST)/handoff_work \
  HANDOFF_CHECK=$(FAST)/handoff_check SHIP_RESULTS=$(abspath $(FAST)/flow/results) CONSTRAINTS=constraints/fast
.PHONY: fast-views fast-views-check
fast-views: fast-final
	$(FAST_VIEWS) views
fast-views-check: fast-views
	$(FAST_VIEWS) views-check

# Picture of the grade's placed block, as the README's for the release
doc/layout_fast.png: $(FAST)/flow/results/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(FAST)/flow/results/3_place.def --lef $(CELL_LEFS) -o $@

# Reach of the grade's spare cells, as for the release
.PHONY: fast-spare-reach
fast-spare-reach: fast-views
	$(FAST_MAKE) spare-reach SPARE_LIST=$(FAST)/handoff/$(FAST_TOP)_spares.tsv

# The project's own checks on the grade: the placed design against the floorplan and scan targets, then the
# final layout
.PHONY: fast-checks fast-clean
fast-checks: $(FAST_SRC)/patched
	status=0; \
	$(FAST_MAKE) -k checks || status=1; \
	$(MAKE) -k fast-layout-checks fast-port-registers fast-port-registers-doctored || status=1; \
	$(MAKE) fast-fourstate || status=1; \
	$(MAKE) fast-scan-shift || status=1; \
	$(MAKE) -k fast-views-check || status=1; \
	$(MAKE) fast-spare-reach || status=1; \
	exit $$status

fast-clean:
	rm -rf $(FAST)

# The grade's bench vectors (generated, committed in tests/cases/fast), and their update results against those
# of release 1.0, as for titmouse_dpd
.PHONY: fast-vectors check-results-fast check-results-fast-doctored
fast-vectors:
	python3 tests/cases/top/generate.py --fast

check-results-fast:
	python3 tests/cases/top/update_results.py --check --fast

# A copy of workload's vectors with bit 0 flipped in its first STAGED_COEF[0] read must fail, and the check must
# name that result
FAST_DOCTORED := $(FAST)/doctored_vectors
check-results-fast-doctored:
	rm -rf $(FAST_DOCTORED)
	mkdir -p $(FAST_DOCTORED)
	cp tests/cases/fast/workload_*.hex $(FAST_DOCTORED)/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
	  words = [n for n, line in enumerate(lines) if not line.startswith("//")]; \
	  first = next(k for k in range(0, len(words), 5) if int(lines[words[k]], 16) == 5 \
	    and int(lines[words[k + 1]], 16) == 0x80); \
	  n = words[first + 2]; lines[n] = f"{int(lines[n], 16) ^ 1:08x}"; \
	  open(path, "w").write("\n".join(lines) + "\n")' $(FAST_DOCTORED)/workload_ops.hex
	! cmp -s tests/cases/fast/workload_ops.hex $(FAST_DOCTORED)/workload_ops.hex
	python3 tests/cases/top/update_results.py --check --fast --vectors $(FAST_DOCTORED) workload \
	  > $(FAST_DOCTORED)/check.txt; \
	  status=$$?; cat $(FAST_DOCTORED)/check.txt; \
	  test $$status -ne 0 && grep -q '^workload: FAIL, result .*STAGED_COEF\[0\]' $(FAST_DOCTORED)/check.txt

# The measurement that the grade's plan starts from: titmouse_dpd's synthesized netlist as it is, on its outline, placed and given its clock tree at the grade's clocks and budgets, with the worst endpoints of the placed
# and the clocked design sorted by unit and by cause
FAST_MEASURE := build/fast_measure
FAST_MEASURE_STAGES := 3_place 4_cts
.PHONY: fast-measure
fast-measure: $(NETLIST) scripts/endpoint_paths.tcl scripts/endpoint_causes.py
	mkdir -p $(FAST_MEASURE)/flow/synth $(FAST_MEASURE)/causes
	cmp -s $(NETLIST) $(FAST_MEASURE)/flow/synth/$(TOP).v || cp $(NETLIST) $(FAST_MEASURE)/flow/synth/$(TOP).v
	touch $(FAST_MEASURE)/flow/synth/$(TOP).v
	$(MAKE) --no-print-directory cts BUILD=$(FAST_MEASURE)/flow SOURCES="$(RTL)" CONSTRAINTS=constraints/fast \
	  FLOW_CONFIG=flow/fast/measure.mk FROZEN_OUTLINE=flow/outline.mk
	for stage in $(FAST_MEASURE_STAGES); do \
	  STAGE_DB=$(FAST_MEASURE)/flow/results/$$stage.odb STAGE_SDC=constraints/fast/flow.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROPAGATED=$$(test $$stage = 4_cts && echo 1 || echo 0) ENDPOINTS=400 \
	    PATHS_JSON=$(FAST_MEASURE)/causes/$$stage.json $(PNR) scripts/endpoint_paths.tcl \
	    > $(FAST_MEASURE)/causes/$$stage.log 2>&1 || exit 1; \
	  grep '^endpoint_paths\|^wns\|^tns' $(FAST_MEASURE)/causes/$$stage.log; \
	  python3 scripts/endpoint_causes.py $(FAST_MEASURE)/causes/$$stage.json --list > $(FAST_MEASURE)/causes/$$stage.txt \
	    || exit 1; \
	  grep -A40 '^endpoint_causes' $(FAST_MEASURE)/causes/$$stage.txt; \
	done

# The grade's placed design, read the same way
.PHONY: fast-causes
fast-causes: $(FAST_SRC)/patched
	$(FAST_MAKE) place
	mkdir -p $(FAST)/causes
	STAGE_DB=$(FAST)/flow/results/3_place.odb STAGE_SDC=constraints/fast/flow.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) PROPAGATED=0 ENDPOINTS=400 PATHS_JSON=$(FAST)/causes/3_place.json \
	  $(PNR) scripts/endpoint_paths.tcl > $(FAST)/causes/3_place.log 2>&1
	grep '^endpoint_paths\|^wns\|^tns' $(FAST)/causes/3_place.log
	python3 scripts/endpoint_causes.py $(FAST)/causes/3_place.json --list > $(FAST)/causes/3_place.txt
	grep -A40 '^endpoint_causes' $(FAST)/causes/3_place.txt

# The grade's layout, rebuilt at this commit, against the digest recorded from its release build. The
# doctored copy flips one spare gate and moves one load to another net, and the check must name both parts.
FAST_DIGEST := runs/release_1_7_fast_layout.digest
FAST_FINAL_DEF := $(FAST)/flow/results/6_final.def
.PHONY: fast-release-digest fast-release-digest-doctored
fast-release-digest: scripts/layout_digest.py $(FAST_DIGEST)
	test -s $(FAST_FINAL_DEF)
	python3 scripts/layout_digest.py $(FAST_FINAL_DEF) --check $(FAST_DIGEST)
fast-release-digest-doctored: scripts/layout_digest.py $(FAST_DIGEST)
	test -s $(FAST_FINAL_DEF)
	mkdir -p $(FAST)/digest_doctored
	sed -e '/^    - spare_csr0_nand2_1 /{s/ ) FS ;/ ) S ;/;t;s/ ) S ;/ ) FS ;/;t;s/ ) N ;/ ) FN ;/;t;s/ ) FN ;/ ) N ;/;}' -e '0,/ ( spare_grid_r0c0_nand2_0 A )/s///' \
	  -e '0,/^\( *- scan_en ( PIN scan_en )\)/s//\1 ( spare_grid_r0c0_nand2_0 A )/' $(FAST_FINAL_DEF) \
	  > $(FAST)/digest_doctored/digest.def
	python3 scripts/layout_digest.py $(FAST)/digest_doctored/digest.def --check $(FAST_DIGEST) \
	  > $(FAST)/digest_doctored/digest.txt; status=$$?; cat $(FAST)/digest_doctored/digest.txt; test $$status -ne 0 \
	  && grep -q 'FAIL components' $(FAST)/digest_doctored/digest.txt \
	  && grep -q 'FAIL connections' $(FAST)/digest_doctored/digest.txt \
	  && ! grep -q 'FAIL supply_connections' $(FAST)/digest_doctored/digest.txt
