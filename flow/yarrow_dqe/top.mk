# ==============================================================================
# top.mk : top-level synthesis, layout, views and checks
# ==============================================================================

BUILD   ?= build
THREADS ?= 4
SIGNOFF ?= signoff

TOP_DIR     := $(BUILD)/yarrow_dqe
TOP_RESULTS := $(TOP_DIR)/results
TOP_CONFIG  := flow/yarrow_dqe/config.mk
TOP_SDC     := constraints/yarrow_dqe.func.sdc constraints/yarrow_dqe.scan.sdc \
               constraints/yarrow_dqe.clocks.sdc constraints/yarrow_dqe.ports.sdc
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/yarrow_dqe/,pre_floorplan.tcl outline.tcl macro_place.tcl pins.tcl \
                                                   pdn.tcl) \
                         $(addprefix flow/scripts/,scan_swap.tcl check_grid.tcl)
TOP_PLACE_SCRIPTS     := $(addprefix flow/yarrow_dqe/,pre_global_place.tcl link_nets.tcl port_strip.tcl \
                                                   arbiter_region.tcl port_region.tcl place_repair.tcl) \
                         $(addprefix flow/scripts/,scan_stitch.tcl clock_trace.tcl check_placed.tcl \
                                                   constraint_checks.tcl)

# The partition's views, as its own flow writes them. The absolute path keeps
# the partition's make rules out of the top's builds, so that a top build
# takes the views as they stand and never rebuilds the partition.
PARTITION_DIR ?= $(abspath $(BUILD)/dqe_channel/abstract)
PARTITION_LEF ?= $(PARTITION_DIR)/dqe_channel.lef
PARTITION_LIB ?= $(PARTITION_DIR)/dqe_channel_slow.lib
SRAM_LIB      := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Packages first. The partition's module is read for its ports alone.
TOP_SOURCES := $(sort $(wildcard rtl/common/*.sv rtl/channel/*_pkg.sv rtl/top/*.sv)) \
               rtl/channel/dqe_channel.sv
TOP_RTL     := $(filter %_pkg.sv,$(TOP_SOURCES)) $(filter-out %_pkg.sv,$(TOP_SOURCES))

.PHONY: top-synth top-constraints top-floorplan top-place top-early top-cts top-route top-final \
        top-iter top-clocks top-picture top-route-picture

# ------------------------------------------------------------------------------
# Synthesis: the top's own logic, the partitions as black boxes
# ------------------------------------------------------------------------------

TOP_NETLIST := $(TOP_DIR)/synth/yarrow_dqe.v

top-synth: $(TOP_NETLIST)
	@cat $(TOP_DIR)/synth/reports/synth_count.txt

# The SRAM's and the partition's views come last, after the cells.
$(TOP_NETLIST): KIT_SLOW_LIBS += $(SRAM_LIB) $(wildcard $(PARTITION_LIB))

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(wildcard $(PARTITION_LIB))
	@mkdir -p $(TOP_DIR)/synth
	SYNTH_BLACKBOXES=dqe_channel \
	$(call run_synthesis,yarrow_dqe,$(TOP_RTL),constraints/yarrow_dqe.func.sdc,$@,$(TOP_DIR)/synth)
	awk '/^cells /{print "cells     ", $$2} /^registers /{print "registers ", $$2} \
	     /^area /{print "area_um2  ", $$2}' $(TOP_DIR)/synth/reports/synth_results.txt \
	    > $(TOP_DIR)/synth/reports/synth_count.txt
	awk '$$NF ~ /_ASAP7_75t_/ {n += $$1; if ($$NF ~ /_SL$$/) s += $$1} \
	     END {printf "slvt_pct   %.1f\n", 100 * s / n}' $(TOP_DIR)/synth/reports/synth_stat.txt \
	    >> $(TOP_DIR)/synth/reports/synth_count.txt

# ------------------------------------------------------------------------------
# Constraints: nothing unmatched, nothing unconstrained, in each mode
# ------------------------------------------------------------------------------

# Inputs without a delay: none, the resets start on their clocks too
TOP_ASYNC_INPUTS :=

top-constraints: $(TOP_DIR)/constraints.ok

$(TOP_DIR)/constraints.ok: $(TOP_NETLIST) $(TOP_SDC) flow/scripts/check_constraints.tcl \
                           flow/scripts/constraint_checks.tcl
	@mkdir -p $(TOP_DIR)/reports
	for mode in func scan; do \
	    CHECK_LIBS='$(KIT_SLOW_LIBS) $(SRAM_LIB) $(wildcard $(PARTITION_LIB))' \
	    CHECK_NETLIST=$(TOP_NETLIST) CHECK_TOP=yarrow_dqe \
	    CHECK_SDC=constraints/yarrow_dqe.$$mode.sdc ASYNC_INPUTS='$(TOP_ASYNC_INPUTS)' \
	    CHECK_REPORT=$(TOP_DIR)/reports/check_setup_$$mode.rpt \
	    $(LAYOUT) flow/scripts/check_constraints.tcl > $(TOP_DIR)/reports/constraints_$$mode.log 2>&1 \
	        || { tail -20 $(TOP_DIR)/reports/constraints_$$mode.log; exit 1; }; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
    WORK_HOME=$(CURDIR)/$(TOP_DIR) \
    RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) \
    LOG_DIR=$(CURDIR)/$(TOP_DIR)/logs \
    REPORTS_DIR=$(CURDIR)/$(TOP_DIR)/reports \
    OBJECTS_DIR=$(CURDIR)/$(TOP_DIR)/objects \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$(KIT_DONT_USE)' \
    PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
    PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
    ASYNC_INPUTS='$(TOP_ASYNC_INPUTS)'

top-floorplan: $(TOP_DIR)/2_floorplan.def

top-place: $(TOP_DIR)/2_floorplan.def $(TOP_DIR)/3_place.def $(TOP_DIR)/reports/3_place_timing.rpt

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_DIR)/constraints.ok $(TOP_CONFIG) $(PARTITION_LEF)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/yarrow_dqe.func.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_ORFS) do-place

# DEF and netlist of a stage
$(TOP_DIR)/%.def: $(TOP_RESULTS)/%.odb flow/scripts/write_views.tcl
	VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(TOP_DIR)/$*.v $(LAYOUT) flow/scripts/write_views.tcl \
	    > $(TOP_DIR)/logs/write_$*.log 2>&1 || { tail -20 $(TOP_DIR)/logs/write_$*.log; exit 1; }

$(TOP_DIR)/reports/3_place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/yarrow_dqe/report_place.tcl
	REPORT_DB=$< REPORT_SDC=$(TOP_RESULTS)/3_place.sdc \
	REPORT_LIBS='$(KIT_SLOW_LIBS) $(SRAM_LIB) $(wildcard $(PARTITION_LIB))' REPORT_FILE=$@ \
	$(LAYOUT) flow/yarrow_dqe/report_place.tcl > $(TOP_DIR)/logs/report_place.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/report_place.log; exit 1; }
	@sed -n '/^Worst slack/,/^$$/p' $@

# ------------------------------------------------------------------------------
# Clock tree, routing and final stage
# ------------------------------------------------------------------------------

# Each stage starts again from the database that the stage before saved, so
# that a stage can be rerun alone while the ones before stand. A stage before
# is built only when its database is missing.
saved_stage = $(if $(wildcard $(TOP_RESULTS)/$(1).odb),,$(2))

top-cts: $(call saved_stage,3_place,top-place)
	$(TOP_ORFS) do-cts > $(TOP_DIR)/logs/orfs_cts.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(TOP_DIR)/logs/orfs_cts.log | tail -20; exit 1; }
	@grep -A12 "groups after" $(TOP_DIR)/logs/4_1_cts.log | head -14

# The ECO stage (flow/eco.mk) makes the routed database from the filled one,
# so a new route drops the old stages after it.
top-route: $(call saved_stage,4_cts,top-cts)
	rm -f $(addprefix $(TOP_RESULTS)/,5_4_eco.odb 5_route.odb 6_1_fill.odb 6_final.odb)
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc > $(TOP_DIR)/logs/orfs_route.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(TOP_DIR)/logs/orfs_route.log | tail -20; exit 1; }

top-final: $(call saved_stage,5_route,top-eco)
	$(TOP_ORFS) do-finish > $(TOP_DIR)/logs/orfs_final.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(TOP_DIR)/logs/orfs_final.log | tail -20; exit 1; }
	$(TOP_ORFS) do-gds > $(TOP_DIR)/logs/orfs_gds.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(TOP_DIR)/logs/orfs_gds.log | tail -20; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_DIR)/

# Clock report of a stage at the slow and the fast corner
TOP_CLOCK_STAGE ?= 4_cts
TOP_FAST_LIBS    = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))

$(TOP_DIR)/reports/clocks_%_slow.rpt $(TOP_DIR)/reports/clocks_%_fast.rpt: \
        $(TOP_RESULTS)/%.odb flow/yarrow_dqe/report_clocks.tcl flow/yarrow_dqe/clock_common.tcl
	@for corner in slow fast; do \
	    libs='$(KIT_SLOW_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_LIB))'; \
	    partition_lib=$(abspath $(PARTITION_LIB)); \
	    if [ $$corner = fast ]; then \
	        libs='$(TOP_FAST_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_DIR))/dqe_channel_fast.lib'; \
	        partition_lib=$(abspath $(PARTITION_DIR))/dqe_channel_fast.lib; \
	    fi; \
	    REPORT_DB=$< REPORT_SDC=constraints/yarrow_dqe.func.sdc REPORT_LIBS="$$libs" \
	    REPORT_PARTITION_LIB=$$partition_lib \
	    REPORT_SPEF=$(if $(filter 6_final,$*),$(abspath $(TOP_RESULTS))/6_final.spef) \
	    REPORT_FILE=$(TOP_DIR)/reports/clocks_$*_$$corner.rpt \
	    $(LAYOUT) flow/yarrow_dqe/report_clocks.tcl > $(TOP_DIR)/logs/clocks_$*_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_DIR)/logs/clocks_$*_$$corner.log; exit 1; }; \
	done

top-clocks: $(TOP_DIR)/reports/clocks_$(TOP_CLOCK_STAGE)_slow.rpt
	@cat $(TOP_DIR)/reports/clocks_$(TOP_CLOCK_STAGE)_slow.rpt $(TOP_DIR)/reports/clocks_$(TOP_CLOCK_STAGE)_fast.rpt

# Sign-off checks that judge a layout, in a folder of their own
TOP_ITER_OUT ?= $(BUILD)/signoff/top-iter

top-iter:
	$(SIGNOFF) run $(TOP_SIGNOFF) -j 4 --only slack,electrical,clocks,routing --out $(TOP_ITER_OUT)

# ------------------------------------------------------------------------------
# Early sign-off: the placed DEF, or else the synthesized netlist
# ------------------------------------------------------------------------------

TOP_SIGNOFF     ?= signoff/yarrow_dqe.toml
TOP_EARLY_INPUT := $(firstword $(wildcard $(TOP_DIR)/3_place.def) $(TOP_NETLIST))

top-early: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(THREADS) --early $<

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

TOP_PICTURE_LEFS = $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PARTITION_LEF)

top-picture: $(TOP_DIR)/3_place.def flow/scripts/picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' \
	PICTURE_DEF=$< PICTURE_FILE=$(TOP_DIR)/yarrow_dqe_place.png PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

top-route-picture: $(TOP_DIR)/6_final.def flow/scripts/picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_WIRES=1 \
	PICTURE_DEF=$< PICTURE_FILE=$(TOP_DIR)/yarrow_dqe_route.png PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(TOP_DIR)/logs/picture_route.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture_route.log; exit 1; }
