# ==============================================================================
# egress_eco.mk : egress error flag, an ECO on the released top
# ==============================================================================

BUILD   ?= build
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON  ?= python3

ECO_DIR     := $(BUILD)/yarrow_dqe_eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_RESULTS := $(ECO_DIR)/results
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF ?= signoff/yarrow_dqe_eco.toml

.PHONY: eco-source eco-synth eco-ci

# ------------------------------------------------------------------------------
# Patched copy of the released sources
# ------------------------------------------------------------------------------

# The released RTL, bench and constraints stay as they are, and every change
# of the ECO is a patch applied to this copy.
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv constraints/*.sdc))

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb constraints $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

ECO_TOP_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))
ECO_NETLIST := $(ECO_DIR)/synth/yarrow_dqe.v

eco-synth: $(ECO_NETLIST)
	@cat $(ECO_DIR)/synth/reports/synth_count.txt

$(ECO_NETLIST): KIT_SLOW_LIBS += $(SRAM_LIB) $(wildcard $(PARTITION_LIB))

$(ECO_NETLIST): $(ECO_SOURCE)/applied tools/synth.tcl $(wildcard $(PARTITION_LIB))
	@mkdir -p $(ECO_DIR)/synth
	SYNTH_BLACKBOXES=dqe_channel \
	$(call run_synthesis,yarrow_dqe,$(ECO_TOP_RTL),$(ECO_SOURCE)/constraints/yarrow_dqe.func.sdc,$@,$(ECO_DIR)/synth)
	awk '/^cells /{print "cells     ", $$2} /^registers /{print "registers ", $$2} \
	     /^area /{print "area_um2  ", $$2}' $(ECO_DIR)/synth/reports/synth_results.txt \
	    > $(ECO_DIR)/synth/reports/synth_count.txt

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# Lock, design and bench of the ECO's own configuration, on the patched copy
eco-ci: $(ECO_SOURCE)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci/yarrow_dqe_eco
