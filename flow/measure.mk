# ==============================================================================
# measure.mk : project measurements of the routed design
# ==============================================================================

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

MEASURE_DIR     := $(BUILD)/measure
MEASURE_THREADS ?= 2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Layouts of both levels. Utilization counts at the floorplan, the channels
# and the cell mix on the routed views.
MEASURE_CHANNEL_FLOORPLAN ?= $(BUILD)/dqe_channel/2_floorplan.def
MEASURE_CHANNEL_NETLIST   ?= $(BUILD)/dqe_channel/6_final.v
MEASURE_TOP_DEF           ?= $(BUILD)/yarrow_dqe/6_final.def
MEASURE_TOP_NETLIST       ?= $(BUILD)/yarrow_dqe/6_final.v
MEASURE_PARTITION_LEF     ?= $(BUILD)/dqe_channel/abstract/dqe_channel.lef
MEASURE_CHANNEL_DEF       ?= $(BUILD)/dqe_channel/6_final.def
MEASURE_CHANNEL_SYNTH     ?= $(BUILD)/dqe_channel/synth/dqe_channel.v
MEASURE_TOP_SYNTH         ?= $(BUILD)/yarrow_dqe/synth/yarrow_dqe.v

# Timing reads what the sign-off run of each level wrote
MEASURE_CHANNEL_SIGNOFF ?= $(BUILD)/signoff/dqe_channel
MEASURE_TOP_SIGNOFF     ?= $(BUILD)/signoff/yarrow_dqe
MEASURE_CHANNEL_FINAL   ?= $(MEASURE_CHANNEL_SIGNOFF)/layout/final.v
MEASURE_CHANNEL_SPEF_SS ?= $(MEASURE_CHANNEL_SIGNOFF)/parasitics/SS.spef
MEASURE_CHANNEL_SPEF_FF ?= $(MEASURE_CHANNEL_SIGNOFF)/parasitics/FF.spef
MEASURE_TOP_FINAL       ?= $(MEASURE_TOP_SIGNOFF)/layout/final.v
MEASURE_TOP_SPEF_SS     ?= $(MEASURE_TOP_SIGNOFF)/parasitics/SS.spef
MEASURE_TOP_SPEF_FF     ?= $(MEASURE_TOP_SIGNOFF)/parasitics/FF.spef

MEASURE_BLOCKS      ?= u_channel0 u_channel1 u_channel2 u_channel3
MEASURE_MODES       ?= func scan
MEASURE_CORNERS     ?= SS FF
MEASURE_LANE_LEVELS ?= yarrow_dqe dqe_channel

# The partition alone may be added for its own clock figures.
MEASURE_CLOCK_LEVELS ?= yarrow_dqe

# Views of each corner. The SRAM has a typical view alone, used at both.
MEASURE_SRAM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
MEASURE_LIBS_SS   := $(KIT_SLOW_LIBS) $(MEASURE_SRAM_LIB)
MEASURE_LIBS_FF   := $(subst _SS_,_FF_,$(KIT_SLOW_LIBS)) $(MEASURE_SRAM_LIB)
MEASURE_LEFS      := $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Setup at the slow corner, hold at both
MEASURE_CHECKS_SS := setup hold
MEASURE_CHECKS_FF := hold

# Ports whose registers sit on matched leaves, by level. The partition's
# request and grant inputs pass logic first, so its core side counts by its
# outputs.
MEASURE_PORTS_yarrow_dqe  ?= crd_* reg_* egr_*
# req_ready leaves through its reset gate, so no register stands straight at
# it. The sign-off's port skew check times the register behind the gate.
MEASURE_PORTS_dqe_channel ?= ret0_* ret1_* stat_* cmd_link* rl0_* rl1_*

MEASURE_TARGETS := measure-flat-timing measure-clocks measure-lanes measure-floorplan measure-cell-mix \
                   measure-cell-classes

.PHONY: measure $(MEASURE_TARGETS) measure-selftest measure-scratch

# Every layout session of these targets keeps to the measurement's threads.
$(MEASURE_TARGETS) measure-selftest measure-scratch: THREADS = $(MEASURE_THREADS)

measure:
	@passed=0; failed=0; \
	for step in $(MEASURE_TARGETS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Both levels linked at one corner
# ------------------------------------------------------------------------------

# Arguments: corner, SDC. The partition's parasitics go under each instance.
define measure_level_yarrow_dqe
MEASURE_CORNER=$(1) MEASURE_SDC=$(2) MEASURE_TOP=yarrow_dqe \
MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LIBS='$(MEASURE_LIBS_$(1))' \
MEASURE_NETLISTS='$(MEASURE_TOP_FINAL) $(MEASURE_CHANNEL_FINAL)' MEASURE_SPEF=$(MEASURE_TOP_SPEF_$(1)) \
MEASURE_BLOCK_SPEFS='$(foreach block,$(MEASURE_BLOCKS),$(block)=$(MEASURE_CHANNEL_SPEF_$(1)))'
endef

# Arguments: corner, SDC
define measure_level_dqe_channel
MEASURE_CORNER=$(1) MEASURE_SDC=$(2) MEASURE_TOP=dqe_channel \
MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LIBS='$(MEASURE_LIBS_$(1))' \
MEASURE_NETLISTS=$(MEASURE_CHANNEL_FINAL) MEASURE_SPEF=$(MEASURE_CHANNEL_SPEF_$(1)) MEASURE_BLOCK_SPEFS=
endef

# Arguments: log, script. A session that ends with any code but 0 fails the
# target, and its verdict lines or the end of its log are shown.
define measure_run
$(LAYOUT) $(2) > $(1) 2>&1 || failed=1; \
grep -E "^(PASS|FAIL|ERROR|  path|  worst) " $(1) || tail -5 $(1);
endef

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

measure-flat-timing:
	@mkdir -p $(MEASURE_DIR)/flat
	@failed=0; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	    $(call measure_level_yarrow_dqe,$(corner),constraints/yarrow_dqe.$(mode).sdc) \
	    MEASURE_MODE=$(mode) MEASURE_CHECKS='$(MEASURE_CHECKS_$(corner))' \
	    MEASURE_EXTRA_SDC=scripts/measure_flat_crossings.tcl \
	    MEASURE_PORT_REFERENCE_SDC=$(MEASURE_TOP_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc \
	    MEASURE_REPORT=$(MEASURE_DIR)/flat/$(mode)_$(corner).rpt \
	    $(call measure_run,$(MEASURE_DIR)/flat/$(mode)_$(corner).log,scripts/measure_flat_timing.tcl))) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Clock insertion, skew and port registers
# ------------------------------------------------------------------------------

measure-clocks:
	@mkdir -p $(MEASURE_DIR)/clocks
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(foreach level,$(MEASURE_CLOCK_LEVELS), \
	    $(call measure_level_$(level),$(corner),constraints/$(level).func.sdc) \
	    MEASURE_TOP_PORTS='$(MEASURE_PORTS_$(level))' MEASURE_BLOCK_PORTS='$(MEASURE_PORTS_dqe_channel)' \
	    MEASURE_REPORT=$(MEASURE_DIR)/clocks/clocks_$(level)_$(corner).rpt \
	    $(call measure_run,$(MEASURE_DIR)/clocks/$(level)_$(corner).log,scripts/measure_clocks.tcl))) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Return lanes, at the top's pins and at the partition's own
# ------------------------------------------------------------------------------

measure-lanes:
	@mkdir -p $(MEASURE_DIR)/lanes
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(foreach level,$(MEASURE_LANE_LEVELS), \
	    $(call measure_level_$(level),$(corner),constraints/$(level).func.sdc) \
	    MEASURE_REPORT=$(MEASURE_DIR)/lanes/lane_skew_$(level)_$(corner).rpt \
	    $(call measure_run,$(MEASURE_DIR)/lanes/$(level)_$(corner).log,scripts/measure_lane_skew.tcl))) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Floorplan and cell mix
# ------------------------------------------------------------------------------

# A clean build writes no DEF of the partition's floorplan, so it is made here
measure-floorplan: $(MEASURE_CHANNEL_FLOORPLAN)
	$(PYTHON) scripts/measure_floorplan.py $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	    --floorplan $(MEASURE_CHANNEL_FLOORPLAN) --top $(MEASURE_TOP_DEF) \
	    --partition-lef $(MEASURE_PARTITION_LEF) --blocks $(MEASURE_BLOCKS)

measure-cell-mix:
	$(PYTHON) scripts/measure_cell_mix.py --level dqe_channel:$(words $(MEASURE_BLOCKS)):$(MEASURE_CHANNEL_NETLIST) \
	    --level yarrow_dqe:1:$(MEASURE_TOP_NETLIST)

# ------------------------------------------------------------------------------
# Cell classes by the stage that made them
# ------------------------------------------------------------------------------

# Every stage database of a level names its cells, and a cell belongs to the
# first stage from which it stands in every later one. The stock repair
# commands share their names across stages (rebuffer in global placement and
# in repair_timing), so the name alone cannot tell them apart.
MEASURE_CELL_STAGES     ?= 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized \
                           3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_final
MEASURE_CELL_DIR        := $(MEASURE_DIR)/cells
MEASURE_REPEATER_GROUPS ?= 10

# Arguments: level, synthesized netlist, final netlist, final DEF, LEFs. A
# stage database that cannot be read fails the level.
define measure_cell_classes
mkdir -p $(MEASURE_CELL_DIR)/$(1); \
for stage in $(MEASURE_CELL_STAGES); do \
    rm -f $(MEASURE_CELL_DIR)/$(1)/$$stage.txt; \
    MEASURE_STAGE_DB=$(BUILD)/$(1)/results/$$stage.odb \
    MEASURE_STAGE_LISTING=$(MEASURE_CELL_DIR)/$(1)/$$stage.txt \
    $(LAYOUT) scripts/measure_cell_stages.tcl > $(MEASURE_CELL_DIR)/$(1)/$$stage.log 2>&1 \
        || { echo "ERROR  cannot list $(BUILD)/$(1)/results/$$stage.odb"; tail -3 $(MEASURE_CELL_DIR)/$(1)/$$stage.log; \
             failed=1; }; \
done; \
$(PYTHON) scripts/measure_cell_classes.py --level $(1) --synthesized $(2) --netlist $(3) --def $(4) \
    $(foreach lef,$(5),--lef $(lef)) --groups $(MEASURE_REPEATER_GROUPS) \
    $(foreach stage,$(MEASURE_CELL_STAGES),--stage $(stage):$(MEASURE_CELL_DIR)/$(1)/$(stage).txt) \
    || failed=1;
endef

measure-cell-classes:
	@failed=0; \
	$(call measure_cell_classes,dqe_channel,$(MEASURE_CHANNEL_SYNTH),$(MEASURE_CHANNEL_NETLIST), \
	    $(MEASURE_CHANNEL_DEF),$(KIT_LEFS)) \
	$(call measure_cell_classes,yarrow_dqe,$(MEASURE_TOP_SYNTH),$(MEASURE_TOP_NETLIST), \
	    $(MEASURE_TOP_DEF),$(MEASURE_LEFS) $(MEASURE_PARTITION_LEF)) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Self-test: each script on a bad input
# ------------------------------------------------------------------------------

# A two-level case whose partition clocks lag behind three loaded buffers:
# hold, core_clk skew and rd_clk insertion all fail there. A copy of its top
# parasitics without the crd_valid net must stop the loader, and so must a
# port reference file that names no core_clk register.
MEASURE_CASE     := tests/cases/measure_skew
MEASURE_SELFTEST := $(MEASURE_DIR)/selftest

define measure_case
MEASURE_CORNER=SS MEASURE_SDC=$(MEASURE_CASE).sdc MEASURE_TOP=measure_top \
MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LIBS='$(MEASURE_LIBS_SS)' \
MEASURE_NETLISTS='$(MEASURE_CASE)_top.v $(MEASURE_CASE)_block.v' \
MEASURE_SPEF=$(1) MEASURE_BLOCK_SPEFS=u_channel0=$(MEASURE_CASE)_block.spef \
MEASURE_REPORT=$(MEASURE_SELFTEST)/$(2).rpt
endef

# A routed case of seven cells whose copy has its hold buffer renamed to a
# name that no rule knows.
MEASURE_CLASS_CASE := tests/cases/measure_classes

# Arguments: final DEF, final netlist, listing after the clock tree
define measure_class_case
$(PYTHON) scripts/measure_cell_classes.py --level measure_classes \
    --synthesized $(MEASURE_CLASS_CASE)_synth.v --netlist $(2) --def $(1) \
    $(foreach lef,$(KIT_LEFS),--lef $(lef)) --groups 3 \
    --stage 3_3_place_gp:$(MEASURE_CLASS_CASE)_place.txt --stage 4_1_cts:$(3)
endef

# Arguments: name, expected message, command. The command must fail, and
# its log must hold the message.
define measure_expect
if $(3) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
    echo "$(1): a bad input passed"; failed=1; \
elif grep -q "$(2)" $(MEASURE_SELFTEST)/$(1).log; then \
    echo "$(1): fails as it must, $$(grep -m1 "$(2)" $(MEASURE_SELFTEST)/$(1).log)"; \
else \
    echo "$(1): failed without \"$(2)\""; tail -5 $(MEASURE_SELFTEST)/$(1).log; failed=1; \
fi;
endef

measure-selftest:
	@mkdir -p $(MEASURE_SELFTEST)
	@sed '/^\*D_NET crd_valid /,/^\*END/d' $(MEASURE_CASE)_top.spef > $(MEASURE_SELFTEST)/measure_skew_top_short.spef
	@for file in final.def final.v cts.txt; do \
	    sed 's/hold7/spare7/g' $(MEASURE_CLASS_CASE)_$$file > $(MEASURE_SELFTEST)/measure_classes_spare_$$file; \
	done
	@failed=0; \
	$(call measure_expect,flat_timing,FAIL  flat hold func SS, \
	    $(call measure_case,$(MEASURE_CASE)_top.spef,flat_timing) MEASURE_MODE=func \
	    MEASURE_CHECKS='setup hold' $(LAYOUT) scripts/measure_flat_timing.tcl) \
	$(call measure_expect,parasitics,ERROR  drivers without parasitics: 1, \
	    $(call measure_case,$(MEASURE_SELFTEST)/measure_skew_top_short.spef,parasitics) MEASURE_MODE=func \
	    MEASURE_CHECKS=setup $(LAYOUT) scripts/measure_flat_timing.tcl) \
	$(call measure_expect,port_reference,ERROR  0 core_clk reference registers, \
	    $(call measure_case,$(MEASURE_CASE)_top.spef,port_reference) MEASURE_MODE=func \
	    MEASURE_CHECKS=setup MEASURE_PORT_REFERENCE_SDC=$(MEASURE_CASE).sdc \
	    $(LAYOUT) scripts/measure_flat_timing.tcl) \
	$(call measure_expect,clocks,FAIL  core_clk skew hierarchy SS, \
	    $(call measure_case,$(MEASURE_CASE)_top.spef,clocks) MEASURE_TOP_PORTS='crd_* egr_*' \
	    MEASURE_BLOCK_PORTS='req_ready cmd_link rl0_*' $(LAYOUT) scripts/measure_clocks.tcl) \
	$(call measure_expect,lane_skew,FAIL  ch0 lane 0 rd_clk insertion SS, \
	    $(call measure_case,$(MEASURE_CASE)_top.spef,lane_skew) $(LAYOUT) scripts/measure_lane_skew.tcl) \
	$(call measure_expect,floorplan,FAIL  channel u_channel1 u_channel2, \
	    $(PYTHON) scripts/measure_floorplan.py $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	    --floorplan tests/cases/measure_full_floorplan.def --top tests/cases/measure_wide_channel.def \
	    --partition-lef tests/cases/measure_partition.lef) \
	$(call measure_expect,cell_mix,FAIL  SLVT share measure_slvt, \
	    $(PYTHON) scripts/measure_cell_mix.py --level measure_slvt:1:tests/cases/measure_slvt.v) \
	$(call measure_expect,cell_classes,ERROR  no rule for instance spare7, \
	    $(call measure_class_case,$(MEASURE_SELFTEST)/measure_classes_spare_final.def, \
	    $(MEASURE_SELFTEST)/measure_classes_spare_final.v,$(MEASURE_SELFTEST)/measure_classes_spare_cts.txt)) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Scratch layout: stock clock tree and global route of the placed levels
# ------------------------------------------------------------------------------

# A stand-in for the sign-off outputs while the routed levels do not exist:
# make measure MEASURE_CHANNEL_SIGNOFF=$(MEASURE_DIR)/scratch/dqe_channel
# MEASURE_TOP_SIGNOFF=$(MEASURE_DIR)/scratch/yarrow_dqe. Both corners get the
# same global-route estimate.
MEASURE_SCRATCH := $(MEASURE_DIR)/scratch

# Arguments: level, placed database, SDC, libraries, routing layers
define measure_scratch_level
test -f $(2) || { echo "ERROR  cannot read $(2)"; exit 2; }
mkdir -p $(MEASURE_SCRATCH)/$(1)/layout $(MEASURE_SCRATCH)/$(1)/parasitics
cp $(2) $(MEASURE_SCRATCH)/$(1)/3_place.odb
cp $(3) $(MEASURE_SCRATCH)/$(1)/3_place.sdc
SCRATCH_LIBS='$(4)' SCRATCH_PLACED_DB=$(MEASURE_SCRATCH)/$(1)/3_place.odb \
SCRATCH_SDC=$(MEASURE_SCRATCH)/$(1)/3_place.sdc SCRATCH_DONT_USE='$(KIT_DONT_USE)' \
SCRATCH_LAYERS=$(5) FLOW_HOME=$(FLOW_HOME) SCRATCH_SPEF=$(MEASURE_SCRATCH)/$(1)/parasitics/SS.spef \
SCRATCH_DB=$(MEASURE_SCRATCH)/$(1)/layout/final.odb SCRATCH_DEF=$(MEASURE_SCRATCH)/$(1)/layout/final.def \
SCRATCH_NETLIST=$(MEASURE_SCRATCH)/$(1)/layout/final.v \
$(LAYOUT) scripts/measure_scratch_layout.tcl > $(MEASURE_SCRATCH)/$(1)/scratch.log 2>&1 \
    || { tail -20 $(MEASURE_SCRATCH)/$(1)/scratch.log; exit 1; }
cp $(MEASURE_SCRATCH)/$(1)/parasitics/SS.spef $(MEASURE_SCRATCH)/$(1)/parasitics/FF.spef
endef

# The placed levels are taken as they stand, and never rebuilt from here.
measure-scratch:
	$(call measure_scratch_level,dqe_channel,$(BUILD)/dqe_channel/results/3_place.odb, \
	    $(BUILD)/dqe_channel/results/3_place.sdc,$(KIT_SLOW_LIBS),M2-M5)
	$(call measure_scratch_level,yarrow_dqe,$(BUILD)/yarrow_dqe/results/3_place.odb, \
	    $(BUILD)/yarrow_dqe/results/3_place.sdc, \
	    $(KIT_SLOW_LIBS) $(MEASURE_SRAM_LIB) $(BUILD)/dqe_channel/abstract/dqe_channel_slow.lib,M2-M7)
