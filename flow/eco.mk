# ==============================================================================
# eco.mk : ECO stage between routing and the final stage
# ==============================================================================

.PHONY: channel-eco top-eco eco-selftest

ECO_SCRIPT := flow/scripts/eco.tcl

# A setting of a level's flow configuration. The ECO stage repairs to the
# level's ECO margins where it names them, else to its flow margins.
eco_setting = $(shell sed -n 's/^export $(2) *= *//p' $(1))

# Environment of the stage. Arguments: level folder, SDC, slow-corner views,
# fast-corner views, level configuration, global-route reserve. A caller may
# name other outputs after it.
eco_environment = ECO_INPUT=$(1)/results/5_3_fillcell.odb ECO_OUTPUT=$(1)/results/5_4_eco.odb \
    ECO_REPORT=$(1)/reports/5_4_eco.rpt ECO_SPEF=$(1)/objects/5_4_eco.spef \
    ECO_SDC=$(2) ECO_SLOW_LIBS='$(3)' ECO_FAST_LIBS='$(4)' ECO_DONT_USE='$(KIT_DONT_USE)' \
    ECO_SETUP_MARGIN=$(or $(call eco_setting,$(5),ECO_SETUP_SLACK_MARGIN),$(call eco_setting,$(5),SETUP_SLACK_MARGIN)) \
    ECO_HOLD_MARGIN=$(or $(call eco_setting,$(5),ECO_HOLD_SLACK_MARGIN),$(call eco_setting,$(5),HOLD_SLACK_MARGIN)) \
    ECO_SIGNAL_LAYERS=$(call eco_setting,$(5),MIN_ROUTING_LAYER)-$(call eco_setting,$(5),MAX_ROUTING_LAYER) \
    ECO_CLOCK_LAYERS=$(call eco_setting,$(5),MIN_CLK_ROUTING_LAYER)-$(call eco_setting,$(5),MAX_ROUTING_LAYER) \
    ECO_LAYER_ADJUSTMENT=$(6) ECO_DROP_REGIONS='$(call eco_setting,$(5),ECO_DROP_REGIONS)' \
    ECO_LIMIT_MARGIN=$(or $(call eco_setting,$(5),ECO_LIMIT_MARGIN),0)

# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------

CHANNEL_ECO_SDC ?= $(CHANNEL_SDC_MAIN)
CHANNEL_ECO = $(call eco_environment,$(CHANNEL_DIR),$(CHANNEL_ECO_SDC),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS), \
                  $(CHANNEL_CONFIG),$(call channel_setting,ROUTE_LAYER_ADJUSTMENT))

channel-eco: $(CHANNEL_RESULTS)/5_route.odb
	@cat $(CHANNEL_DIR)/reports/5_4_eco.rpt

$(CHANNEL_RESULTS)/5_4_eco.odb: $(CHANNEL_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPT) $(CHANNEL_SDC) \
                                $(CHANNEL_ECO_SDC)
	@mkdir -p $(CHANNEL_DIR)/reports $(CHANNEL_DIR)/objects $(CHANNEL_DIR)/logs
	$(CHANNEL_ECO) $(LAYOUT) $(ECO_SCRIPT) > $(CHANNEL_DIR)/logs/5_4_eco.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/5_4_eco.log; exit 1; }

# The final stage takes the ECO's database as the routed one.
$(CHANNEL_RESULTS)/5_route.odb: $(CHANNEL_RESULTS)/5_4_eco.odb
	cp $< $@

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

TOP_ECO_SDC ?= constraints/yarrow_dqe.func.sdc

# The top's global route keeps the platform's reserve of a quarter of the tracks.
TOP_ECO = $(call eco_environment,$(TOP_DIR),$(TOP_ECO_SDC), \
              $(KIT_SLOW_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_LIB)), \
              $(TOP_FAST_LIBS) $(SRAM_LIB) $(abspath $(PARTITION_DIR))/dqe_channel_fast.lib, \
              $(TOP_CONFIG),0.25) \
          ECO_CLOCK_TRIM=flow/yarrow_dqe/clock_trim.tcl ECO_PARTITION_LIB=$(abspath $(PARTITION_LIB))

top-eco: $(call saved_stage,5_3_fillcell,top-route)
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/objects $(TOP_DIR)/logs
	$(TOP_ECO) $(LAYOUT) $(ECO_SCRIPT) > $(TOP_DIR)/logs/5_4_eco.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/5_4_eco.log; exit 1; }
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	@cat $(TOP_DIR)/reports/5_4_eco.rpt

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# On constraints without a clock the stage has no slack to judge by, and must
# stop with FLW-0901.
ECO_SELFTEST_DIR := $(CHANNEL_DIR)/eco_selftest
ECO_SELFTEST_SDC ?= tests/cases/eco_no_clock.sdc

eco-selftest: $(CHANNEL_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPT)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@if $(CHANNEL_ECO) ECO_SDC=$(ECO_SELFTEST_SDC) ECO_OUTPUT=$(ECO_SELFTEST_DIR)/5_4_eco.odb \
	        ECO_REPORT=$(ECO_SELFTEST_DIR)/5_4_eco.rpt ECO_SPEF=$(ECO_SELFTEST_DIR)/5_4_eco.spef \
	        $(LAYOUT) $(ECO_SCRIPT) > $(ECO_SELFTEST_DIR)/eco.log 2>&1; then \
	    echo "the ECO stage judged a layout with no clock"; exit 1; \
	elif grep -q "FLW-0901.*No setup WNS slow figure" $(ECO_SELFTEST_DIR)/eco.log; then \
	    echo "the ECO stage stops on constraints without a clock"; \
	else \
	    tail -20 $(ECO_SELFTEST_DIR)/eco.log; exit 1; \
	fi
