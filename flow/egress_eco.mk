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

# ------------------------------------------------------------------------------
# Hand-off views of the changed top
# ------------------------------------------------------------------------------

# The views carry the block's own name, yarrow_dqe, in a folder of their own.
# They are built as the released top's are (flow/handoff.mk), from the ECO's
# final stage and the patched constraints.
HANDOFF_ECO     := $(HANDOFF_DIR)/yarrow_dqe_eco
HANDOFF_ECO_SDC := $(HANDOFF_DIR)/work/view_sdc_eco
ECO_SDC_FILES   := $(addprefix $(ECO_SOURCE)/constraints/,yarrow_dqe.func.sdc yarrow_dqe.scan.sdc \
                       yarrow_dqe.clocks.sdc yarrow_dqe.ports.sdc)
ECO_HANDOFF_LIBS = $(KIT_SLOW_LIBS) $(HANDOFF_SRAM_LIB) $(HANDOFF_CHANNEL)/dqe_channel_slow.lib

.PHONY: eco-handoff eco-handoff-check

$(HANDOFF_ECO)/layout.txt: handoff-layout-list
	@mkdir -p $(@D)/made $(HANDOFF_DIR)/logs
	@for file in $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.gds 6_final.spef 6_final.v); do \
	    test -f $$file || { echo "ERROR  no $$file to hand off" >&2; exit 1; }; \
	    stat -c '%n %s %y' $$file; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_ECO)/yarrow_dqe.odb: $(HANDOFF_ECO)/layout.txt
	cp $(ECO_RESULTS)/6_final.odb $@
	@$(handoff_made)

$(HANDOFF_ECO)/yarrow_dqe.gds: $(HANDOFF_ECO)/layout.txt
	cp $(ECO_RESULTS)/6_final.gds $@
	@$(handoff_made)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/yarrow_dqe_$(corner).spef): $(HANDOFF_ECO)/layout.txt
	cp $(ECO_RESULTS)/6_final.spef $@
	@$(handoff_made)

$(HANDOFF_ECO)/yarrow_dqe.lef $(HANDOFF_ECO)/yarrow_dqe.v $(HANDOFF_ECO)/yarrow_dqe.pg.v \
$(HANDOFF_ECO)/yarrow_dqe.func.sdc &: $(HANDOFF_ECO)/layout.txt flow/scripts/write_handoff.tcl $(ECO_SDC_FILES) \
                                      $(HANDOFF_CHANNEL)/dqe_channel_slow.lib
	HANDOFF_LIBS='$(ECO_HANDOFF_LIBS)' HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	HANDOFF_LEF=$(HANDOFF_ECO)/yarrow_dqe.lef HANDOFF_NETLIST=$(HANDOFF_ECO)/yarrow_dqe.v \
	HANDOFF_POWER_NETLIST=$(HANDOFF_ECO)/yarrow_dqe.pg.v \
	HANDOFF_SDC_SOURCE=$(ECO_SOURCE)/constraints/yarrow_dqe.func.sdc HANDOFF_SDC=$(HANDOFF_ECO)/yarrow_dqe.func.sdc \
	$(LAYOUT) flow/scripts/write_handoff.tcl > $(HANDOFF_DIR)/logs/yarrow_dqe_eco_func.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/yarrow_dqe_eco_func.log; exit 1; }
	@for file in yarrow_dqe.lef yarrow_dqe.v yarrow_dqe.pg.v yarrow_dqe.func.sdc; do \
	    echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT)" > $(HANDOFF_ECO)/made/$$file; \
	done

$(HANDOFF_ECO)/yarrow_dqe.scan.sdc: $(HANDOFF_ECO)/layout.txt flow/scripts/write_handoff.tcl $(ECO_SDC_FILES) \
                                    $(HANDOFF_CHANNEL)/dqe_channel_slow.lib
	HANDOFF_LIBS='$(ECO_HANDOFF_LIBS)' HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	HANDOFF_SDC_SOURCE=$(ECO_SOURCE)/constraints/yarrow_dqe.scan.sdc HANDOFF_SDC=$@ \
	$(LAYOUT) flow/scripts/write_handoff.tcl > $(HANDOFF_DIR)/logs/yarrow_dqe_eco_scan.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/yarrow_dqe_eco_scan.log; exit 1; }
	@$(handoff_made)

# The view's constraints without their driving cells, as for the released top
$(HANDOFF_ECO_SDC)/yarrow_dqe.func.sdc: $(ECO_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(ECO_SDC_FILES); do sed '/^ *set_driving_cell /d' $$file > $(@D)/$${file##*/}; done
	@! grep -l set_driving_cell $(@D)/*.sdc

$(HANDOFF_ECO)/yarrow_dqe_%.lib: $(HANDOFF_ECO)/layout.txt $(HANDOFF_CHANNEL)/layout.txt \
                                 $(HANDOFF_ECO_SDC)/yarrow_dqe.func.sdc flow/scripts/flat_timing_view.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW_LIBS='$(HANDOFF_LIBS_$*) $(HANDOFF_SRAM_LIB)' VIEW_TOP=yarrow_dqe \
	VIEW_NETLISTS='$(ECO_RESULTS)/6_final.v $(CHANNEL_RESULTS)/6_final.v' \
	VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	VIEW_BLOCK_SPEFS='$(foreach block,$(HANDOFF_BLOCKS),$(block)=$(CHANNEL_RESULTS)/6_final.spef)' \
	VIEW_SDC=$(HANDOFF_ECO_SDC)/yarrow_dqe.func.sdc VIEW_LIB=$@ \
	$(LAYOUT) flow/scripts/flat_timing_view.tcl > $(HANDOFF_DIR)/logs/yarrow_dqe_eco_$*_lib.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/yarrow_dqe_eco_$*_lib.log; exit 1; }
	@$(handoff_made)

$(HANDOFF_ECO)/manifest.rst: $(addprefix $(HANDOFF_ECO)/yarrow_dqe,.odb .gds .lef .v .pg.v .func.sdc .scan.sdc \
                                 $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
                             flow/scripts/handoff_manifest.py
	$(PYTHON) flow/scripts/handoff_manifest.py --level yarrow_dqe --folder $(HANDOFF_ECO) \
	    --made $(HANDOFF_ECO)/made --layout $(HANDOFF_ECO)/layout.txt --expect 13 --flat --output $@

eco-handoff: $(HANDOFF_CHANNEL)/manifest.rst $(HANDOFF_ECO)/manifest.rst
	@cat $(HANDOFF_ECO)/manifest.rst

# Read-back of the changed top's SS view against its own netlist and wires
HANDOFF_READBACK_yarrow_dqe_eco = MEASURE_TOP=yarrow_dqe MEASURE_SDC=$(HANDOFF_ECO_SDC)/yarrow_dqe.func.sdc \
    MEASURE_NETLISTS='$(HANDOFF_ECO)/yarrow_dqe.v $(HANDOFF_CHANNEL)/dqe_channel.v' \
    MEASURE_SPEF=$(HANDOFF_ECO)/yarrow_dqe_slow.spef \
    MEASURE_BLOCK_SPEFS='$(foreach block,$(HANDOFF_BLOCKS),$(block)=$(HANDOFF_CHANNEL)/dqe_channel_slow.spef)'
HANDOFF_BOUNDED_yarrow_dqe_eco := $(HANDOFF_BOUNDED_yarrow_dqe)

eco-handoff-check: $(HANDOFF_CHECK)/yarrow_dqe_eco/layout_arcs.txt
	@failed=0; \
	$(call handoff_readback,yarrow_dqe_eco,$(HANDOFF_ECO)/yarrow_dqe_slow.lib, \
	                        $(HANDOFF_CHECK)/yarrow_dqe_eco/readback.rpt) || failed=1; \
	grep -E "^(PASS|FAIL|ERROR|NOTE) |^      worst" $(HANDOFF_CHECK)/yarrow_dqe_eco/readback.log \
	    || tail -5 $(HANDOFF_CHECK)/yarrow_dqe_eco/readback.log; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Own scripts on the changed top
# ------------------------------------------------------------------------------

# Flat timing, clocks, lanes, floorplan and cell mix read the ECO's layout and
# its sign-off run, beside the released partitions. The cell classes follow
# the release's stage databases, which hold none of the ECO's cells, so the
# ECO's own report counts what it added.
ECO_MEASURE = MEASURE_DIR=$(BUILD)/measure-eco MEASURE_TOP_DEF=$(ECO_DIR)/6_final.def \
    MEASURE_TOP_NETLIST=$(ECO_DIR)/6_final.v MEASURE_TOP_SYNTH=$(ECO_NETLIST) \
    MEASURE_TOP_SIGNOFF=$(BUILD)/signoff/yarrow_dqe_eco \
    MEASURE_TARGETS='measure-flat-timing measure-clocks measure-lanes measure-floorplan measure-cell-mix'

# The scan chains of the changed top are those that its own stage traced.
ECO_NETSIM = NETSIM_DIR=$(BUILD)/netsim-eco NETSIM_TOP_NETLIST=$(ECO_DIR)/6_final.v \
    NETSIM_TOP_STITCH=$(ECO_DIR)/logs/5_5_functional.log NETSIM_BENCH=$(ECO_SOURCE)/tb/netlist \
    NETSIM_SCAN_TARGETS=netsim-scan-top NETSIM_RESET_TARGETS=netsim-reset-top

.PHONY: eco-measure eco-netsim

eco-measure:
	$(MAKE) --no-print-directory measure $(ECO_MEASURE)

eco-netsim: $(ECO_SOURCE)/design.sum
	$(MAKE) --no-print-directory netsim $(ECO_NETSIM)
