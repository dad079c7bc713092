# Release 1.2: the metal-only change on the layout of release 1.1. The frozen RTL and
# bench stay as they are; make copies them under build/eco and applies the patches here.
ECO          := build/eco
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES  := $(addprefix $(ECO)/,$(RTL)) $(ECO)/tb/rrob_rand.sv $(ECO)/tb/rrob_ref.sv $(ECO)/tb/rrob_tb.sv $(ECO)/tb/rrob_tb_tests.svh
ECO_RTL      := $(addprefix $(ECO)/,$(RTL))

.PHONY: eco-source
eco-source: $(ECO)/source.done
$(ECO)/source.done: $(call hash,$(RTL) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES))
	rm -rf $(ECO)/rtl $(ECO)/tb && mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	touch $@
