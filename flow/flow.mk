# ==============================================================================
# flow.mk : channel partition from synthesis to routed views
# ==============================================================================

BUILD     ?= build
THREADS   ?= 4
SIGNOFF   ?= signoff
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

# The layout scripts read the flow's platform files through the environment.
export FLOW_HOME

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
KIT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
KIT_FAST_LIBS    = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))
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

.PHONY: channel-synth channel-place channel-equivalence channel-early channel-check \
        channel-constraints channel-abstract check-floorplan-selftest channel-ci \
        channel-cts channel-grt channel-route channel-final channel-views channel-iter \
        channel-picture channel-route-picture channel-final-report channel-route-check \
        channel-final-equivalence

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

# Each stage follows only its own part of the configuration (placement up to
# the corners after placement, the clock tree up to routing, routing to the
# end), so that a later stage's setting leaves the earlier stages standing.
# A part's copy is rewritten only when that part changes.
CHANNEL_PLACE_SETTINGS := $(CHANNEL_DIR)/place_settings.mk
CHANNEL_CTS_SETTINGS   := $(CHANNEL_DIR)/cts_settings.mk
CHANNEL_ROUTE_SETTINGS := $(CHANNEL_DIR)/route_settings.mk

update_if_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(CHANNEL_PLACE_SETTINGS): $(CHANNEL_CONFIG)
	@mkdir -p $(@D)
	@sed '/^# Corners after placement$$/,$$d' $< > $@.new
	@$(call update_if_changed,$@)

$(CHANNEL_CTS_SETTINGS): $(CHANNEL_CONFIG)
	@mkdir -p $(@D)
	@sed -n '/^# Corners after placement$$/,/^# Routing$$/p' $< > $@.new
	@$(call update_if_changed,$@)

$(CHANNEL_ROUTE_SETTINGS): $(CHANNEL_CONFIG)
	@mkdir -p $(@D)
	@sed -n '/^# Routing$$/,$$p' $< > $@.new
	@$(call update_if_changed,$@)

$(CHANNEL_RESULTS)/1_synth.odb: $(CHANNEL_NETLIST) $(CHANNEL_DIR)/constraints.ok $(CHANNEL_PLACE_SETTINGS)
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
$(CHANNEL_DIR)/6_final.v: $(CHANNEL_DIR)/6_final.def

$(CHANNEL_DIR)/reports/3_place_timing.rpt: $(CHANNEL_RESULTS)/3_place.odb flow/scripts/report_placed.tcl
	REPORT_DB=$< REPORT_SDC=$(CHANNEL_RESULTS)/3_place.sdc REPORT_LIBS='$(KIT_SLOW_LIBS)' \
	REPORT_FILE=$@ \
	$(LAYOUT) flow/scripts/report_placed.tcl > $(CHANNEL_DIR)/logs/report_placed.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/report_placed.log; exit 1; }
	@grep -A12 "Worst slack by clock" $@

# ------------------------------------------------------------------------------
# Checks of the placed partition
# ------------------------------------------------------------------------------

channel-equivalence: $(CHANNEL_DIR)/3_place.v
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

channel-ci: channel-place channel-equivalence channel-early channel-check check-floorplan-selftest

# ------------------------------------------------------------------------------
# Clock tree, routing and final stage
# ------------------------------------------------------------------------------

# Each target starts from the saved database of the stage before. Hold is
# repaired at FF from the clock tree on.
CHANNEL_LATE = $(CHANNEL_ORFS) CORNERS='slow fast'

CHANNEL_CTS_SCRIPTS := $(addprefix flow/scripts/,clock_trees.tcl post_cts.tcl read_constraints.tcl \
    scan_enable_tree.tcl scan_reorder.tcl clock_trace.tcl)
CHANNEL_ROUTE_SCRIPTS := $(addprefix flow/scripts/,pre_global_route.tcl read_constraints.tcl \
    scan_enable_tree.tcl)

channel-cts: $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_DIR)/reports/4_cts_clocks_slow.rpt \
             $(CHANNEL_DIR)/reports/4_cts_clocks_fast.rpt

$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_CTS_SCRIPTS) $(CHANNEL_CTS_SETTINGS)
	$(CHANNEL_LATE) do-cts > $(CHANNEL_DIR)/logs/orfs_cts.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_cts.log | tail -20; exit 1; }
	@grep -h "^worst slack" $(CHANNEL_DIR)/logs/4_1_cts.log | tail -2

channel-grt: $(CHANNEL_RESULTS)/5_1_grt.odb

# The router writes a congestion report only where it finds congestion, so
# older ones go first.
$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_ROUTE_SCRIPTS) $(CHANNEL_ROUTE_SETTINGS)
	rm -f $(CHANNEL_DIR)/reports/congestion*.rpt
	$(CHANNEL_LATE) do-5_1_grt > $(CHANNEL_DIR)/logs/orfs_grt.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_grt.log | tail -20; exit 1; }
	@grep -h "^Total \|GRT-9010" $(CHANNEL_DIR)/logs/5_1_grt.log | tail -3

channel-route: $(CHANNEL_RESULTS)/5_3_fillcell.odb

# The ECO stage makes the routed database from the filled one (flow/eco.mk).
$(CHANNEL_RESULTS)/5_3_fillcell.odb: $(CHANNEL_RESULTS)/5_1_grt.odb
	$(CHANNEL_LATE) do-5_2_route do-5_3_fillcell do-5_route.sdc \
	    > $(CHANNEL_DIR)/logs/orfs_route.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_route.log | tail -20; exit 1; }
	@grep -h "Number of violations\|Total wire length" $(CHANNEL_DIR)/logs/5_2_route.log | tail -2

# GDS, DEF and netlist of the routed partition
channel-final: $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_DIR)/6_final.def

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/5_route.odb
	$(CHANNEL_LATE) do-finish > $(CHANNEL_DIR)/logs/orfs_final.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_final.log | tail -20; exit 1; }

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/6_final.odb
	$(CHANNEL_LATE) do-gds > $(CHANNEL_DIR)/logs/orfs_gds.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(CHANNEL_DIR)/logs/orfs_gds.log | tail -20; exit 1; }

# Clock arrivals at one corner, from the tree on
CHANNEL_CLOCK_REPORT := flow/scripts/report_clocks.tcl flow/scripts/clock_trace.tcl

$(CHANNEL_DIR)/reports/4_cts_clocks_%.rpt: $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_CLOCK_REPORT)
	REPORT_DB=$< REPORT_SDC=$(CHANNEL_SDC_MAIN) REPORT_CORNER=$* REPORT_FILE=$@ \
	REPORT_LIBS='$(if $(filter fast,$*),$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS))' \
	$(CHANNEL_CLOCK_SETTINGS) $(LAYOUT) flow/scripts/report_clocks.tcl \
	    > $(CHANNEL_DIR)/logs/clocks_4_cts_$*.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/clocks_4_cts_$*.log; exit 1; }
	@cat $@

$(CHANNEL_DIR)/reports/6_final_clocks_%.rpt: $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_CLOCK_REPORT)
	REPORT_DB=$< REPORT_SDC=$(CHANNEL_SDC_MAIN) REPORT_CORNER=$* REPORT_FILE=$@ \
	REPORT_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	REPORT_LIBS='$(if $(filter fast,$*),$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS))' \
	$(CHANNEL_CLOCK_SETTINGS) $(LAYOUT) flow/scripts/report_clocks.tcl \
	    > $(CHANNEL_DIR)/logs/clocks_6_final_$*.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/clocks_6_final_$*.log; exit 1; }
	@cat $@

# The layout's own settings, as the flow's configuration gives them
channel_setting = $(shell sed -n 's/^export $(1) *= *//p' $(CHANNEL_CONFIG))

CHANNEL_CLOCK_SETTINGS = \
    PORT_REGISTER_OUTPUTS='$(call channel_setting,PORT_REGISTER_OUTPUTS)' \
    PORT_GATED_REGISTERS='$(call channel_setting,PORT_GATED_REGISTERS)' \
    LANE_CAPTURE_CELLS='$(call channel_setting,LANE_CAPTURE_CELLS)' \
    LANE_CAPTURE_CLOCKS='$(call channel_setting,LANE_CAPTURE_CLOCKS)'

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------

# The newest layout: the routed partition once it exists, else the placed one.
# The routed database is named by its full path, which no rule makes, so that
# the top's targets never start the partition's later stages.
CHANNEL_VIEW_STAGE ?= $(if $(wildcard $(CHANNEL_RESULTS)/6_final.odb),6_final,3_place)
CHANNEL_VIEW_DB     = $(if $(filter 6_final,$(CHANNEL_VIEW_STAGE)),$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb, \
                          $(CHANNEL_RESULTS)/3_place.odb)

CHANNEL_ABSTRACT := $(CHANNEL_DIR)/abstract

channel-abstract: $(CHANNEL_ABSTRACT)/dqe_channel.lef

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view the slow clock-to-output.
$(CHANNEL_ABSTRACT)/dqe_channel.lef: $(CHANNEL_VIEW_DB) flow/scripts/timing_view.tcl \
                                     $(CHANNEL_SDC)
	@mkdir -p $(CHANNEL_ABSTRACT)
	for corner in slow:'$(KIT_SLOW_LIBS)' typical:'$(KIT_TYPICAL_LIBS)' fast:'$(KIT_FAST_LIBS)'; do \
	    VIEW_DB=$< VIEW_SDC=$(CHANNEL_SDC_MAIN) VIEW_LIBS="$${corner#*:}" \
	    VIEW_SPEF=$(if $(filter 6_final,$(CHANNEL_VIEW_STAGE)),$(CHANNEL_RESULTS)/6_final.spef) \
	    VIEW_LIB=$(CHANNEL_ABSTRACT)/dqe_channel_$${corner%%:*}.lib VIEW_LEF=$@.new \
	    $(LAYOUT) flow/scripts/timing_view.tcl > $(CHANNEL_DIR)/logs/view_$${corner%%:*}.log 2>&1 \
	        || { tail -20 $(CHANNEL_DIR)/logs/view_$${corner%%:*}.log; exit 1; }; \
	done
	mv $@.new $@
	@echo "Views of $(CHANNEL_VIEW_STAGE) in $(CHANNEL_ABSTRACT)"

channel-views: $(CHANNEL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=6_final channel-abstract

# ------------------------------------------------------------------------------
# Checks of the routed partition
# ------------------------------------------------------------------------------

# Slack by clock at SS and FF on the extracted wires, and the threshold mix
$(CHANNEL_DIR)/reports/6_final_timing_%.rpt: $(CHANNEL_RESULTS)/6_final.odb flow/scripts/report_placed.tcl
	REPORT_DB=$< REPORT_SDC=$(CHANNEL_SDC_MAIN) REPORT_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	REPORT_LIBS='$(if $(filter fast,$*),$(KIT_FAST_LIBS),$(KIT_SLOW_LIBS))' REPORT_FILE=$@ \
	$(LAYOUT) flow/scripts/report_placed.tcl > $(CHANNEL_DIR)/logs/report_final_$*.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/report_final_$*.log; exit 1; }
	@sed -n '1,/^  R /p' $@

channel-final-report: $(CHANNEL_DIR)/reports/6_final_timing_slow.rpt $(CHANNEL_DIR)/reports/6_final_timing_fast.rpt \
                      $(CHANNEL_DIR)/reports/6_final_clocks_slow.rpt $(CHANNEL_DIR)/reports/6_final_clocks_fast.rpt

# The floorplan and scan plan on the routed layout: fences, chains of one
# clock each and the scan enable tree after repair
channel-route-check: $(CHANNEL_DIR)/2_floorplan.def $(CHANNEL_DIR)/6_final.def
	$(CHANNEL_CHECK) --floorplan $(CHANNEL_DIR)/2_floorplan.def --placed $(CHANNEL_DIR)/6_final.def

channel-final-equivalence: $(CHANNEL_DIR)/6_final.v
	$(call run_equivalence,dqe_channel,$(CHANNEL_RTL),$(CHANNEL_DIR)/6_final.v,$(CHANNEL_DIR)/equivalence_final,core_clk phy_clk rd_clk0 rd_clk1,$(CHANNEL_DIR)/synth/stages)

# Slack, electrical, clocks and routing of the routed layout, between layouts
channel-iter: $(CHANNEL_DIR)/6_final.def $(CHANNEL_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CHANNEL_SIGNOFF) -j 4 --only slack,electrical,clocks,routing \
	    --out $(BUILD)/signoff/channel-iter

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# The placed partition, and the routed one with its wires and straps
channel-picture: $(CHANNEL_DIR)/3_place.def flow/scripts/picture.tcl
	PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$< PICTURE_FILE=$(CHANNEL_DIR)/dqe_channel_place.png \
	PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(CHANNEL_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/picture.log; exit 1; }

channel-route-picture: $(CHANNEL_DIR)/6_final.def flow/scripts/picture.tcl
	PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$< PICTURE_FILE=$(CHANNEL_DIR)/dqe_channel_route.png \
	PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(CHANNEL_DIR)/logs/picture_route.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/picture_route.log; exit 1; }
