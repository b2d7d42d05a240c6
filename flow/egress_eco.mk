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

# The copy is made afresh and only files whose content changed are replaced,
# so that a patch of the bench alone leaves the synthesis standing. The sum
# of the RTL and constraints is rewritten only when they change.
eco-source: $(ECO_SOURCE)/design.sum

$(ECO_SOURCE)/design.sum: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_DIR)/source.new && mkdir -p $(ECO_DIR)/source.new $(ECO_SOURCE)
	cp -r rtl tb constraints $(ECO_DIR)/source.new/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/source.new < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_DIR)/source.new/applied
	rsync -rc --delete --exclude design.sum $(ECO_DIR)/source.new/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/source.new
	cd $(ECO_SOURCE) && find rtl constraints -type f | sort | xargs sha256sum > design.sum.new
	@$(call update_if_changed,$@)

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

ECO_TOP_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))
ECO_NETLIST := $(ECO_DIR)/synth/yarrow_dqe.v

eco-synth: $(ECO_NETLIST)
	@cat $(ECO_DIR)/synth/reports/synth_count.txt

$(ECO_NETLIST): KIT_SLOW_LIBS += $(SRAM_LIB) $(wildcard $(PARTITION_LIB))

$(ECO_NETLIST): $(ECO_SOURCE)/design.sum tools/synth.tcl $(wildcard $(PARTITION_LIB))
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
eco-ci: $(ECO_SOURCE)/design.sum
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci/yarrow_dqe_eco

# ------------------------------------------------------------------------------
# ECO stage on the released routed database
# ------------------------------------------------------------------------------

# Release 1.2's routed top, as make rebuilds it
ECO_START_DB := $(TOP_RESULTS)/5_route.odb
ECO_START_V  := $(ECO_DIR)/start/5_route.v
ECO_PATCH    := $(ECO_DIR)/patch/patch.tcl
ECO_SDC      := $(ECO_SOURCE)/constraints/yarrow_dqe.func.sdc

ECO_LIBERTY = $(foreach lib,$(KIT_SLOW_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_LIB)),--liberty $(lib))

.PHONY: eco-patch eco-functional eco-final

eco-patch: $(ECO_PATCH)
	@cat $(ECO_DIR)/patch/patch.rpt | sed -n '1,9p'

$(ECO_START_V): $(ECO_START_DB) flow/scripts/write_views.tcl
	@mkdir -p $(@D) $(ECO_DIR)/logs
	VIEW_DB=$< VIEW_DEF=$(ECO_DIR)/start/5_route.def VIEW_NETLIST=$@ $(LAYOUT) flow/scripts/write_views.tcl \
	    > $(ECO_DIR)/logs/write_start.log 2>&1 || { tail -20 $(ECO_DIR)/logs/write_start.log; exit 1; }

# The scan outputs are left out, since the chains stand only in the layout.
$(ECO_PATCH): $(ECO_START_V) $(ECO_NETLIST) flow/scripts/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/eco_patch.py --layout $(ECO_START_V) --new $(ECO_NETLIST) $(ECO_LIBERTY) \
	    --skip-port scan_out --tcl $@ --report $(ECO_DIR)/patch/patch.rpt

# The new logic goes in first, with its own placement and routing, and is
# then repaired to the level's ECO margins in a second round that leaves the
# released cells as they are.
ECO_STAGE = $(call eco_environment,$(ECO_DIR),$(ECO_SDC), \
                $(KIT_SLOW_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_LIB)), \
                $(TOP_FAST_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_DIR))/dqe_channel_fast.lib, \
                $(TOP_CONFIG),0.25)

eco-functional: $(ECO_RESULTS)/5_5_functional.odb
	@cat $(ECO_DIR)/reports/5_5_functional.rpt

$(ECO_RESULTS)/5_5_functional.odb: $(ECO_START_DB) $(ECO_PATCH) flow/scripts/functional_eco.tcl \
                                   flow/yarrow_dqe_eco/anchors.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports $(ECO_DIR)/objects $(ECO_DIR)/logs
	$(ECO_STAGE) ECO_INPUT=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH) ECO_OUTPUT=$@ \
	    ECO_REPORT=$(ECO_DIR)/reports/5_5_functional.rpt ECO_SPEF=$(ECO_DIR)/objects/5_5_functional.spef \
	    ECO_SDC_OUTPUT=$(ECO_RESULTS)/5_5_functional.sdc ECO_PORT_AFTER=egr_end \
	    ECO_PORT_BUFFER=BUFx2_ASAP7_75t_SL ECO_ANCHORS=flow/yarrow_dqe_eco/anchors.tcl ECO_SCAN_CHAINS=4 \
	    $(LAYOUT) flow/scripts/functional_eco.tcl > $(ECO_DIR)/logs/5_5_functional.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/5_5_functional.log; exit 1; }

# The final stage takes the ECO's database as the routed one.
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_functional.odb
	cp $(ECO_RESULTS)/5_5_functional.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

# ------------------------------------------------------------------------------
# Final stage and GDS
# ------------------------------------------------------------------------------

ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_DIR) RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
    LOG_DIR=$(CURDIR)/$(ECO_DIR)/logs REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/reports \
    OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/objects

eco-final: $(ECO_DIR)/6_final.def

$(ECO_DIR)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish > $(ECO_DIR)/logs/orfs_final.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(ECO_DIR)/logs/orfs_final.log | tail -20; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_DIR)/logs/orfs_gds.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(ECO_DIR)/logs/orfs_gds.log | tail -20; exit 1; }
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/
	cp $(ECO_RESULTS)/6_final.def $@
