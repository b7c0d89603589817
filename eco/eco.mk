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
