# ==============================================================================
# Makefile : build, test and sign-off of Yarrow-DQE
# ==============================================================================

SHELL   := /bin/bash
BUILD   := build
SIGNOFF ?= signoff

# The layout stages repeat exactly only at one thread count
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include flow/yarrow_dqe/top.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/docs.mk
-include model/murphi/model.mk
-include flow/measure.mk
-include flow/netsim.mk

LEVELS := dqe_channel yarrow_dqe

.PHONY: help ci lock bench mutants unit top-early-ci clean signoff signoff-channel signoff-top release

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       bench of both levels on the RTL"
	@echo "make model       Murphi models of the protocol (outside CI)"
	@echo "make signoff     both levels to GDS, the sign-off command and own checks"
	@echo "make release     the sign-off's release bars on the layouts of make signoff"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage \
	        --out $(BUILD)/signoff/ci/$$level || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only mutants \
	        --out $(BUILD)/signoff/mutants/$$level || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Unit test
# ------------------------------------------------------------------------------

# The request-window test must also fail when told that the window is a
# cycle shorter than the specification's, the reset-edge test when each of
# its edge limits is an edge tighter, on a copy of the RTL whose rd resets
# skip the registered stage and on one whose command issue takes it, the
# drain-race test on a copy of the RTL without the DR-19 rule, the
# partition's request bench on a copy whose lane 0 leaves list place 1 out of
# its requests, and the top's workload run on a copy with request queues of 8
# entries.
unit:
	bash tests/unit/run_req_queue.sh
	sh tests/unit/run_reset_window.sh
	@if sh tests/unit/run_reset_window.sh +window_cycles=5 > $(BUILD)/unit/window_5.log 2>&1; then \
	    echo "the request-window test passed a window of 5 cycles"; exit 1; \
	elif grep -q "^FAIL requests taken up to edge [0-9]*, limit 5" $(BUILD)/unit/window_5.log; then \
	    echo "the request-window test rejects a window of 5 cycles"; \
	else \
	    tail -5 $(BUILD)/unit/window_5.log; exit 1; \
	fi
	BUILD_DIR=$(BUILD)/unit/reset_edges sh tests/unit/run_reset_edges.sh
	@if BUILD_DIR=$(BUILD)/unit/reset_edges sh tests/unit/run_reset_edges.sh \
	        +command_edges=2 +cmd_clk_start=2 +credit_edge=3 \
	        > $(BUILD)/unit/reset_edges_tight.log 2>&1; then \
	    echo "the reset-edge test passed limits an edge tighter than the RTL's"; exit 1; \
	elif grep -q "^FAIL commands leave up to phy_clk edge [0-9]* after core_rst_n falls, limit 2" \
	        $(BUILD)/unit/reset_edges_tight.log && \
	    grep -q "^FAIL cmd_clk runs again from phy_clk edges [0-9]* to [0-9]* after phy_rst_n rises, expected 2" \
	        $(BUILD)/unit/reset_edges_tight.log && \
	    grep -q "^FAIL credits counted from rd_clk edge [0-9]* after phy_rst_n rises, limit 3" \
	        $(BUILD)/unit/reset_edges_tight.log; then \
	    echo "the reset-edge test rejects limits an edge tighter than the RTL's"; \
	else \
	    tail -5 $(BUILD)/unit/reset_edges_tight.log; exit 1; \
	fi
	@rm -rf $(BUILD)/unit/rd_reset_unregistered && mkdir -p $(BUILD)/unit/rd_reset_unregistered && \
	    cp -r rtl $(BUILD)/unit/rd_reset_unregistered/ && \
	    patch -s -p1 -d $(BUILD)/unit/rd_reset_unregistered < tests/cases/rd_reset_unregistered.patch
	@if BUILD_DIR=$(BUILD)/unit/rd_reset_unregistered/build RTL_DIR=$(BUILD)/unit/rd_reset_unregistered/rtl \
	        sh tests/unit/run_reset_edges.sh > $(BUILD)/unit/rd_reset_unregistered/run.log 2>&1; then \
	    echo "the reset-edge test passed rd resets without the registered stage"; exit 1; \
	elif grep -q "^FAIL fragment dropped with its last word [0-9]* rd_clk edges before the fall, limit 0" \
	        $(BUILD)/unit/rd_reset_unregistered/run.log; then \
	    echo "the reset-edge test rejects rd resets without the registered stage"; \
	else \
	    tail -5 $(BUILD)/unit/rd_reset_unregistered/run.log; exit 1; \
	fi
	@rm -rf $(BUILD)/unit/command_reset_registered && mkdir -p $(BUILD)/unit/command_reset_registered && \
	    cp -r rtl $(BUILD)/unit/command_reset_registered/ && \
	    sed -i -f tests/cases/command_reset_registered.sed \
	        $(BUILD)/unit/command_reset_registered/rtl/channel/chan_reset_ctrl.sv && \
	    grep -q "REGISTERED_OUTPUT(1'b1)) u_command_reset" \
	        $(BUILD)/unit/command_reset_registered/rtl/channel/chan_reset_ctrl.sv || \
	    { echo "the copy with a registered command reset was not made"; exit 1; }
	@if BUILD_DIR=$(BUILD)/unit/command_reset_registered/build RTL_DIR=$(BUILD)/unit/command_reset_registered/rtl \
	        sh tests/unit/run_reset_edges.sh > $(BUILD)/unit/command_reset_registered/run.log 2>&1; then \
	    echo "the reset-edge test passed command issue on the registered stage"; exit 1; \
	elif grep -q "^FAIL cmd_clk rises up to phy_clk edge [0-9]* after phy_rst_n falls, limit 0" \
	        $(BUILD)/unit/command_reset_registered/run.log; then \
	    echo "the reset-edge test rejects command issue on the registered stage"; \
	else \
	    tail -5 $(BUILD)/unit/command_reset_registered/run.log; exit 1; \
	fi
	BUILD_DIR=$(BUILD)/unit/drain_race sh tests/unit/run_drain_race.sh
	@rm -rf $(BUILD)/unit/drain_race_unfixed && mkdir -p $(BUILD)/unit/drain_race_unfixed && \
	    cp -r rtl $(BUILD)/unit/drain_race_unfixed/ && \
	    patch -s -p1 -d $(BUILD)/unit/drain_race_unfixed < tests/cases/drain_race_unfixed.patch
	@if BUILD_DIR=$(BUILD)/unit/drain_race_unfixed/build RTL_DIR=$(BUILD)/unit/drain_race_unfixed/rtl \
	        sh tests/unit/run_drain_race.sh > $(BUILD)/unit/drain_race_unfixed/run.log 2>&1; then \
	    echo "the drain-race test passed the RTL without the DR-19 rule"; exit 1; \
	elif grep -q "^FAIL request taken at core_clk edge [0-9]* after the channel reset fell was dropped" \
	        $(BUILD)/unit/drain_race_unfixed/run.log; then \
	    echo "the drain-race test rejects the RTL without the DR-19 rule"; \
	else \
	    tail -5 $(BUILD)/unit/drain_race_unfixed/run.log; exit 1; \
	fi
	BUILD_DIR=$(BUILD)/unit/channel_request sh tests/unit/run_channel_request.sh
	@rm -rf $(BUILD)/unit/channel_request_place1 && mkdir -p $(BUILD)/unit/channel_request_place1 && \
	    cp -r rtl $(BUILD)/unit/channel_request_place1/ && \
	    patch -s -p1 -d $(BUILD)/unit/channel_request_place1 < tests/cases/lane_request_place1.patch
	@if BUILD_DIR=$(BUILD)/unit/channel_request_place1/build RTL_DIR=$(BUILD)/unit/channel_request_place1/rtl \
	        sh tests/unit/run_channel_request.sh > $(BUILD)/unit/channel_request_place1/run.log 2>&1; then \
	    echo "the request bench passed lane 0 leaving list place 1 out"; exit 1; \
	elif grep -q "^BENCH FAIL at .*: ret0_req_valid [01]* is not packed from request 0" \
	        $(BUILD)/unit/channel_request_place1/run.log; then \
	    echo "the request bench rejects lane 0 leaving list place 1 out"; \
	else \
	    tail -5 $(BUILD)/unit/channel_request_place1/run.log; exit 1; \
	fi
	@rm -rf $(BUILD)/unit/workload_depth8 && mkdir -p $(BUILD)/unit/workload_depth8 && \
	    cp -r rtl $(BUILD)/unit/workload_depth8/ && \
	    sed -i -f tests/cases/req_queue_depth8.sed $(BUILD)/unit/workload_depth8/rtl/channel/dqe_channel.sv && \
	    grep -q "REQ_QUEUE_DEPTH = 8$$" $(BUILD)/unit/workload_depth8/rtl/channel/dqe_channel.sv || \
	    { echo "the copy with request queues of 8 entries was not made"; exit 1; }
	@if BUILD_DIR=$(BUILD)/unit/workload_depth8/build RTL_DIR=$(BUILD)/unit/workload_depth8/rtl \
	        sh tests/unit/run_top_bench.sh +test=workload > $(BUILD)/unit/workload_depth8/run.log 2>&1; then \
	    echo "the workload run passed request queues of 8 entries"; exit 1; \
	elif grep -q "^BENCH FAIL at .*: [0-9.]* core cycles per page over pages 80 to 492, more than 32" \
	        $(BUILD)/unit/workload_depth8/run.log; then \
	    grep "^FIGURE page_cycles" $(BUILD)/unit/workload_depth8/run.log; \
	    echo "the workload run rejects request queues of 8 entries"; \
	else \
	    tail -5 $(BUILD)/unit/workload_depth8/run.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# The top's early run reads the partition's abstract, so the partition is
# placed first.
top-early-ci: channel-abstract
	$(MAKE) --no-print-directory top-early

# A step named TARGET.LEVEL runs TARGET for that level alone. The partition's
# checks of channel-ci run as steps of their own after its placement.
CI_STEPS := lock bench mutants.dqe_channel mutants.yarrow_dqe unit measure-selftest \
            channel-place channel-equivalence channel-early channel-check check-floorplan-selftest \
            netsim-selftest top-early-ci

# The steps run side by side. A step that reads what another builds waits
# until that one has finished, passed or failed.
CI_AFTER_channel_equivalence      := channel-place
CI_AFTER_channel_early            := channel-place
CI_AFTER_channel_check            := channel-place
CI_AFTER_check_floorplan_selftest := channel-check
CI_AFTER_netsim_selftest          := channel-place
CI_AFTER_top_early_ci             := channel-place

# Threads of each step, so that the steps running together stay near the 15
# cores of the CI machine. Each can be lowered from the environment.
CI_THREADS_lock                     ?= 1
CI_THREADS_bench                    ?= 3
CI_THREADS_mutants_dqe_channel      ?= 3
CI_THREADS_mutants_yarrow_dqe       ?= 5
CI_THREADS_unit                     ?= 1
CI_THREADS_measure_selftest         ?= 1
CI_THREADS_channel_place            ?= 4
CI_THREADS_channel_equivalence      ?= 1
CI_THREADS_channel_early            ?= 3
CI_THREADS_channel_check            ?= 1
CI_THREADS_check_floorplan_selftest ?= 1
CI_THREADS_netsim_selftest          ?= 1
CI_THREADS_top_early_ci             ?= 3

CI_LOGS := $(BUILD)/ci

ci_name   = $(subst .,_,$(subst -,_,$(1)))
ci_target = $(firstword $(subst ., ,$(1)))
ci_levels = $(if $(word 2,$(subst ., ,$(1))),LEVELS=$(word 2,$(subst ., ,$(1))))

# Arguments: step, threads, steps to wait for. Each log is printed whole once
# its step ends, one log at a time.
define ci_start
( for need in $(3); do \
      until [ -f $(CI_LOGS)/$$need.status ]; do sleep 5; done; \
  done; \
  started=$$(date +%s); \
  $(MAKE) --no-print-directory $(call ci_target,$(1)) $(call ci_levels,$(1)) THREADS=$(2) \
      > $(CI_LOGS)/$(1).log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - started )); \
  echo "$$status $$seconds" > $(CI_LOGS)/$(1).status; \
  { echo "=== $(1) ($$seconds s, THREADS=$(2))"; cat $(CI_LOGS)/$(1).log; \
    [ $$status -eq 0 ] || echo "=== $(1) failed"; } | flock $(CI_LOGS)/print.lock cat ) &
endef

ci:
	$(foreach step,$(CI_STEPS),$(foreach need,$(CI_AFTER_$(call ci_name,$(step))), \
	    $(if $(filter $(need),$(CI_STEPS)),,$(error CI step $(step) waits for $(need), which CI_STEPS lacks))))
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	begin=$$(date +%s); \
	$(foreach step,$(CI_STEPS),$(call ci_start,$(step),$(or $(CI_THREADS_$(call ci_name,$(step))),$(THREADS)), \
	    $(CI_AFTER_$(call ci_name,$(step))))) \
	wait; \
	echo "=== $$(( $$(date +%s) - begin )) s in all, load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    status=none; seconds=0; \
	    [ -f $(CI_LOGS)/$$step.status ] && read status seconds < $(CI_LOGS)/$$step.status; \
	    if [ "$$status" = 0 ]; then \
	        passed=$$((passed + 1)); verdict=passed; \
	    else \
	        failed=$$((failed + 1)); verdict=failed; \
	    fi; \
	    printf '    %-26s %-6s %5d s\n' $$step $$verdict $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Each level is built to its GDS and judged whole, the partition first, since
# the top reads its views and its verdict. The top's layout is built while the
# partition is judged, because it reads only the partition's views. The ECO
# of release 1.3 follows on the released top's routed database, and is judged
# as a level of its own. The own measurements read the extracted netlists
# that the sign-off runs leave under build/signoff, and the hand-off views
# come last.
SIGNOFF_THREADS      ?= 12
SIGNOFF_SIDE_THREADS ?= 6
SIGNOFF_LOGS         := $(BUILD)/signoff-logs

judge-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-channel: channel-final channel-views
	$(MAKE) --no-print-directory judge-dqe_channel

signoff-top: top-final
	$(MAKE) --no-print-directory judge-yarrow_dqe

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; \
	step() { \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$* > $(SIGNOFF_LOGS)/$$1.log 2>&1; \
	    echo $$? $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/$$1.status; \
	}; \
	step channel-final channel-views; \
	if grep -q '^0 ' $(SIGNOFF_LOGS)/channel-final.status; then \
	    step judge-dqe_channel SIGNOFF_THREADS=$(SIGNOFF_SIDE_THREADS) & \
	    step top-final & \
	    wait; \
	    step judge-yarrow_dqe; \
	    step measure; \
	    step netsim; \
	    step handoff handoff-check; \
	fi; \
	passed=0; failed=0; \
	for name in channel-final judge-dqe_channel top-final judge-yarrow_dqe \
	            measure netsim handoff; do \
	    status=none; seconds=0; \
	    [ -f $(SIGNOFF_LOGS)/$$name.status ] && read status seconds < $(SIGNOFF_LOGS)/$$name.status; \
	    if [ "$$status" = 0 ]; then \
	        passed=$$((passed + 1)); verdict=passed; \
	    elif [ "$$status" = none ]; then \
	        failed=$$((failed + 1)); verdict="not run"; touch $(SIGNOFF_LOGS)/$$name.log; \
	    else \
	        failed=$$((failed + 1)); verdict=failed; \
	    fi; \
	    printf '    %-20s %-6s %6d s   %s\n' $$name $$verdict $$seconds "$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log | tail -1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release bars at each level, partition first, on the layouts that
# make signoff built
release:
	@status=0; \
	for level in dqe_channel yarrow_dqe; do \
	    $(MAKE) --no-print-directory judge-$$level SIGNOFF_FLAGS=--release || status=1; \
	done; \
	exit $$status
