# ECO 2 (release 1.4): the idle pattern on a quiet lane, made in metal
# only on release 1.3's routed levels

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/idle_pattern/*.patch))

# Release 1.3's sources (ECO 1's copy) with ECO 2's patches applied
$(ECO2_SRC)/.applied: $(ECO2_PATCHES) $(ECO_SRC)/.applied
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO_SRC)/tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/.applied
