# ==============================================================================
# flow.mk : channel partition synthesis, floorplan and placement
# ==============================================================================

BUILD     ?= build
THREADS   ?= 4
SIGNOFF   ?= signoff
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Slow-corner views of every threshold that synthesis may mix, RVT first
KIT_VT_TAGS   ?= R L SL
KIT_SLOW_LIBS  = $(foreach vt,$(KIT_VT_TAGS), \
                     $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                     $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                     $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
KIT_LEFS       = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(KIT_VT_TAGS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. Clock
# gates stay as the RTL places them.
KIT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------

CHANNEL_DIR     := $(BUILD)/dqe_channel
CHANNEL_RESULTS := $(CHANNEL_DIR)/results
CHANNEL_CONFIG  := flow/dqe_channel/config.mk
CHANNEL_SDC     := constraints/dqe_channel.func.sdc constraints/dqe_channel.scan.sdc \
                   constraints/dqe_channel.common.sdc

# Packages first; the SRAM wrapper belongs to the top alone
CHANNEL_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv))) \
               $(filter-out %_pkg.sv rtl/common/dqe_sram_256x64.sv, \
                            $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv)))

CHANNEL_SDC_MAIN := constraints/dqe_channel.func.sdc

# Inputs that the constraints bound by a maximum delay alone
CHANNEL_ASYNC_INPUTS := core_rst_n phy_rst_n

CHANNEL_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,pre_floorplan.tcl outline.tcl \
    pin_placement.tcl post_floorplan.tcl scan_swap.tcl port_registers.tcl lane_capture.tcl \
    clock_trace.tcl power_grid.tcl check_grid.tcl)
CHANNEL_PLACE_SCRIPTS := $(addprefix flow/scripts/,post_global_place.tcl lane_capture.tcl \
    scan_stitch.tcl clock_trace.tcl check_placed.tcl constraint_checks.tcl)

.PHONY: channel-synth channel-place channel-eqcheck channel-early channel-check \
        channel-constraints channel-abstract check-floorplan-selftest channel-ci

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/dqe_channel.v

channel-synth: $(CHANNEL_NETLIST)
	@cat $(CHANNEL_DIR)/synth/reports/synth_count.txt

$(CHANNEL_NETLIST): $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl
	@mkdir -p $(CHANNEL_DIR)/synth
	$(call run_synthesis,dqe_channel,$(CHANNEL_RTL),constraints/dqe_channel.func.sdc,$@,$(CHANNEL_DIR)/synth)
	awk '/^cells /{print "cells     ", $$2} /^registers /{print "registers ", $$2} \
	     /^area /{print "area_um2  ", $$2}' $(CHANNEL_DIR)/synth/reports/synth_results.txt \
	    > $(CHANNEL_DIR)/synth/reports/synth_count.txt
	awk '$$NF ~ /_ASAP7_75t_/ {n += $$1; if ($$NF ~ /_SL$$/) s += $$1} \
	     END {printf "slvt_pct   %.1f\n", 100 * s / n}' $(CHANNEL_DIR)/synth/reports/synth_stat.txt \
	    >> $(CHANNEL_DIR)/synth/reports/synth_count.txt

# ------------------------------------------------------------------------------
# Constraints of each mode: nothing unmatched, nothing unconstrained
# ------------------------------------------------------------------------------

channel-constraints: $(CHANNEL_DIR)/constraints.ok

$(CHANNEL_DIR)/constraints.ok: $(CHANNEL_NETLIST) $(CHANNEL_SDC) flow/scripts/check_constraints.tcl \
                               flow/scripts/constraint_checks.tcl
	@mkdir -p $(CHANNEL_DIR)/reports
	for mode in func scan; do \
	    CHECK_LIBS='$(KIT_SLOW_LIBS)' CHECK_NETLIST=$(CHANNEL_NETLIST) CHECK_TOP=dqe_channel \
	    CHECK_SDC=constraints/dqe_channel.$$mode.sdc ASYNC_INPUTS='$(CHANNEL_ASYNC_INPUTS)' \
	    CHECK_REPORT=$(CHANNEL_DIR)/reports/check_setup_$$mode.rpt \
	    $(LAYOUT) flow/scripts/check_constraints.tcl > $(CHANNEL_DIR)/reports/constraints_$$mode.log 2>&1 \
	        || { tail -20 $(CHANNEL_DIR)/reports/constraints_$$mode.log; exit 1; }; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

CHANNEL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(CHANNEL_CONFIG) \
    WORK_HOME=$(CURDIR)/$(CHANNEL_DIR) \
    RESULTS_DIR=$(CURDIR)/$(CHANNEL_RESULTS) \
    LOG_DIR=$(CURDIR)/$(CHANNEL_DIR)/logs \
    REPORTS_DIR=$(CURDIR)/$(CHANNEL_DIR)/reports \
    OBJECTS_DIR=$(CURDIR)/$(CHANNEL_DIR)/objects \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$(KIT_DONT_USE)' \
    ASYNC_INPUTS='$(CHANNEL_ASYNC_INPUTS)'

channel-place: $(CHANNEL_DIR)/3_place.def $(CHANNEL_DIR)/reports/3_place_timing.rpt

$(CHANNEL_RESULTS)/1_synth.odb: $(CHANNEL_NETLIST) $(CHANNEL_DIR)/constraints.ok $(CHANNEL_CONFIG)
	@mkdir -p $(CHANNEL_RESULTS) $(CHANNEL_DIR)/logs
	cp $(CHANNEL_NETLIST) $(CHANNEL_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(CHANNEL_SDC_MAIN)" > $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(CHANNEL_ORFS) do-1_synth > $(CHANNEL_DIR)/logs/orfs_synth.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_synth.log | tail -20; exit 1; }

$(CHANNEL_RESULTS)/2_floorplan.odb: $(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_FLOORPLAN_SCRIPTS)
	$(CHANNEL_ORFS) do-floorplan > $(CHANNEL_DIR)/logs/orfs_floorplan.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_floorplan.log | tail -20; exit 1; }

$(CHANNEL_RESULTS)/3_place.odb: $(CHANNEL_RESULTS)/2_floorplan.odb $(CHANNEL_PLACE_SCRIPTS)
	$(CHANNEL_ORFS) do-place > $(CHANNEL_DIR)/logs/orfs_place.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_place.log | tail -20; exit 1; }

# DEF and netlist of a stage, for the checks that read no database
$(CHANNEL_DIR)/%.def: $(CHANNEL_RESULTS)/%.odb flow/scripts/write_views.tcl
	VIEW_DB=$< VIEW_DEF=$@ VIEW_NETLIST=$(CHANNEL_DIR)/$*.v $(LAYOUT) flow/scripts/write_views.tcl \
	    > $(CHANNEL_DIR)/logs/write_$*.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/write_$*.log; exit 1; }

$(CHANNEL_DIR)/3_place.v: $(CHANNEL_DIR)/3_place.def

$(CHANNEL_DIR)/reports/3_place_timing.rpt: $(CHANNEL_RESULTS)/3_place.odb flow/scripts/report_placed.tcl
	REPORT_DB=$< REPORT_SDC=$(CHANNEL_RESULTS)/3_place.sdc REPORT_LIBS='$(KIT_SLOW_LIBS)' \
	REPORT_FILE=$@ \
	$(LAYOUT) flow/scripts/report_placed.tcl > $(CHANNEL_DIR)/logs/report_placed.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/report_placed.log; exit 1; }
	@grep -A12 "Worst slack by clock" $@

# Abstract of the placed partition, for the top's floorplan and placement.
# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view the slow clock-to-output.
channel-abstract: $(CHANNEL_DIR)/abstract/dqe_channel.lef

$(CHANNEL_DIR)/abstract/dqe_channel.lef: $(CHANNEL_RESULTS)/3_place.odb
	@mkdir -p $(CHANNEL_DIR)/abstract
	for corner in WC:slow TC:typical BC:fast; do \
	    $(CHANNEL_ORFS) ABSTRACT_SOURCE=3_place CORNER=$${corner%%:*} do-generate_abstract \
	        > $(CHANNEL_DIR)/logs/orfs_abstract_$${corner#*:}.log 2>&1 \
	        || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_abstract_$${corner#*:}.log | tail -20; exit 1; }; \
	    cp $(CHANNEL_RESULTS)/dqe_channel_typ.lib $(CHANNEL_DIR)/abstract/dqe_channel_$${corner#*:}.lib; \
	done
	cp $(CHANNEL_RESULTS)/dqe_channel.lef $@

# ------------------------------------------------------------------------------
# Checks of the placed partition
# ------------------------------------------------------------------------------

channel-eqcheck: $(CHANNEL_DIR)/3_place.v
	$(call run_equivalence,dqe_channel,$(CHANNEL_RTL),$(CHANNEL_DIR)/3_place.v,$(CHANNEL_DIR)/equivalence,core_clk phy_clk rd_clk0 rd_clk1,$(CHANNEL_DIR)/synth/stages)

CHANNEL_SIGNOFF ?= signoff/dqe_channel.toml

channel-early: $(CHANNEL_DIR)/3_place.def
	$(SIGNOFF) run $(CHANNEL_SIGNOFF) -j $(THREADS) --early $(CHANNEL_DIR)/3_place.def

CHANNEL_CHECK = $(PYTHON) scripts/check_floorplan.py --config $(CHANNEL_CONFIG) \
    $(foreach lef,$(KIT_LEFS),--lef $(lef))

channel-check: $(CHANNEL_DIR)/2_floorplan.def $(CHANNEL_DIR)/3_place.def
	$(CHANNEL_CHECK) --floorplan $(CHANNEL_DIR)/2_floorplan.def --placed $(CHANNEL_DIR)/3_place.def

# The same check on the same layout, with req_valid moved to the bottom edge,
# must fail on that pin.
check-floorplan-selftest: $(CHANNEL_DIR)/2_floorplan.def $(CHANNEL_DIR)/3_place.def
	@if $(CHANNEL_CHECK) --floorplan $(CHANNEL_DIR)/2_floorplan.def --placed $(CHANNEL_DIR)/3_place.def \
	        --pins tests/cases/pin_wrong_edge.def > $(CHANNEL_DIR)/reports/check_selftest.log 2>&1; then \
	    echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; \
	elif grep -q "req_valid on the bottom edge, planned on the top edge" $(CHANNEL_DIR)/reports/check_selftest.log; then \
	    echo "check_floorplan.py rejects req_valid on the bottom edge"; \
	else \
	    cat $(CHANNEL_DIR)/reports/check_selftest.log; exit 1; \
	fi

channel-ci: channel-place channel-eqcheck channel-early channel-check check-floorplan-selftest

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

channel-picture: $(CHANNEL_DIR)/3_place.def flow/scripts/picture.tcl
	PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$< PICTURE_FILE=$(CHANNEL_DIR)/dqe_channel_place.png \
	PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(CHANNEL_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/picture.log; exit 1; }
