# ==============================================================================
# netsim.mk : scan shift and reset simulation of the layout netlists
# ==============================================================================

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

NETSIM_DIR     ?= $(BUILD)/netsim
NETSIM_THREADS ?= 2
NETSIM_BENCH   ?= tb/netlist

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

NETSIM_CHANNEL_NETLIST ?= $(BUILD)/dqe_channel/6_final.v
NETSIM_TOP_NETLIST     ?= $(BUILD)/yarrow_dqe/6_final.v

# Placement logs, where the stitch step reports each chain's clock and length
NETSIM_CHANNEL_STITCH ?= $(BUILD)/dqe_channel/logs/3_3_place_gp.log
NETSIM_TOP_STITCH     ?= $(BUILD)/yarrow_dqe/logs/3_3_place_gp.log

# Reset synchronizer stages keep their asynchronous reset, which no ASAP7 scan
# flop has, so they alone may stay off the chains. The partition's req_ready
# gate has a synchronizer of its own.
NETSIM_UNSCANNED ?= *_reset.stage?* *_reset?.stage?* *_core_gate.stage?*

# Stored power-up values (PATTERN=VALUE) for a diagnostic reset run. Empty for
# the check itself, which starts every flop at X.
NETSIM_RESET_PRESET ?=

NETSIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_FILES  := $(addprefix $(NETSIM_KIT_MODELS)/asap7sc7p5t_, \
                         AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                         SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
NETSIM_VT         := R L SL
NETSIM_CELL_DIR   := $(BUILD)/netsim/cells
NETSIM_CELLS      := $(foreach vt,$(NETSIM_VT),$(NETSIM_CELL_DIR)/asap7_$(vt).v)
NETSIM_MACROS     := tb/models/fakeram_256x64.v

NETSIM_CHANNEL_CLOCKS := core_clk phy_clk rd_clk0 rd_clk1
NETSIM_TOP_CLOCKS     := core_clk $(foreach channel,0 1 2 3, \
                             $(addprefix ch$(channel)_,phy_clk rd_clk0 rd_clk1))

.PHONY: netsim netsim-scan netsim-reset netsim-scan-channel netsim-scan-top \
        netsim-reset-channel netsim-reset-top netsim-selftest

NETSIM_SCAN_TARGETS  := netsim-scan-channel netsim-scan-top
NETSIM_RESET_TARGETS := netsim-reset-channel netsim-reset-top

netsim-scan netsim-reset netsim: $(NETSIM_CELLS)
	@passed=0; failed=0; \
	for step in $(if $(filter netsim-scan,$@),$(NETSIM_SCAN_TARGETS)) \
	            $(if $(filter netsim-reset,$@),$(NETSIM_RESET_TARGETS)) \
	            $(if $(filter netsim,$@),$(NETSIM_SCAN_TARGETS) $(NETSIM_RESET_TARGETS)); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models RVT alone, and the other thresholds share its functions.
# Without specify blocks every cell has zero delay, so each flop gets 10 ps
# from clock to output. No flop behind a deeper clock buffer can then take its
# neighbour's new value, whatever order the simulator runs the cells in.
$(NETSIM_CELL_DIR)/asap7_%.v: $(NETSIM_KIT_FILES)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' $^ > $@.tmp
	@test $$(grep -c 'buf #(0.01)' $@.tmp) -gt 20
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The top's chains 4+5N to 8+5N are partition N's chains 0 to 4
NETSIM_TOP_PARTITION_CHAINS := u_channel0=4 u_channel1=9 u_channel2=14 u_channel3=19

# Arguments: level, bench, netlists (the level's own first), stitch reports as
# MODULE=LOG, clocks in the bench's order, partition chains as INSTANCE=FIRST
define netsim_scan
@mkdir -p $(NETSIM_DIR)/$(1)
@start=$$(date +%s); \
for netlist in $(3); do \
    test -f $$netlist || { echo "FAIL scan shift of $(1): no netlist $$netlist"; exit 1; }; \
done; \
$(PYTHON) $(NETSIM_BENCH)/scan_chains.py --top $(1) --netlist $(3) --cells $(NETSIM_CELLS) $(NETSIM_MACROS) \
    --clocks $(5) --stitch $(4) --partition-chains $(6) --exempt $(foreach pattern,$(NETSIM_UNSCANNED),'$(pattern)') \
    --header $(NETSIM_DIR)/$(1)/scan_chains_pkg.sv --report $(NETSIM_DIR)/$(1)/scan_chains.rpt \
    > $(NETSIM_DIR)/$(1)/scan_chains.log \
    || { cat $(NETSIM_DIR)/$(1)/scan_chains.log; exit 1; }; \
printf '%s\n' $(NETSIM_CELLS) $(NETSIM_MACROS) $(3) \
    $(NETSIM_DIR)/$(1)/scan_chains_pkg.sv $(NETSIM_BENCH)/scan_shift_check.sv $(NETSIM_BENCH)/$(2).sv \
    > $(NETSIM_DIR)/$(1)/scan.f; \
$(call run_netsim,$(2),$(NETSIM_DIR)/$(1)/scan.f,$(NETSIM_DIR)/$(1)/scan.log,$(NETSIM_THREADS)); \
status=$$?; \
grep -v '^PASS\|^FAIL' $(NETSIM_DIR)/$(1)/scan_chains.log; \
grep '^chain\|^error' $(NETSIM_DIR)/$(1)/scan.log; \
if [ $$status -ne 0 ] || ! grep -q '^PASS scan shift' $(NETSIM_DIR)/$(1)/scan.log; then \
    grep -q 'FAIL scan shift' $(NETSIM_DIR)/$(1)/scan.log || tail -n 20 $(NETSIM_DIR)/$(1)/scan.log; \
    echo "FAIL scan shift of $(1) ($$(( $$(date +%s) - start )) s)"; exit 1; \
fi; \
echo "PASS scan shift of $(1) ($$(( $$(date +%s) - start )) s)"
endef

netsim-scan-channel: $(NETSIM_CELLS)
	$(call netsim_scan,dqe_channel,scan_shift_channel_tb,$(NETSIM_CHANNEL_NETLIST), \
	    dqe_channel=$(NETSIM_CHANNEL_STITCH),$(NETSIM_CHANNEL_CLOCKS))

netsim-scan-top: $(NETSIM_CELLS)
	$(call netsim_scan,yarrow_dqe,scan_shift_top_tb,$(NETSIM_TOP_NETLIST) $(NETSIM_CHANNEL_NETLIST), \
	    yarrow_dqe=$(NETSIM_TOP_STITCH) dqe_channel=$(NETSIM_CHANNEL_STITCH),$(NETSIM_TOP_CLOCKS), \
	    $(NETSIM_TOP_PARTITION_CHAINS))

# ------------------------------------------------------------------------------
# Reset from X
# ------------------------------------------------------------------------------

# Arguments: level, bench, netlists (the level's own first)
define netsim_reset
@mkdir -p $(NETSIM_DIR)/$(1)
@start=$$(date +%s); \
for netlist in $(3); do \
    test -f $$netlist || { echo "FAIL reset of $(1): no netlist $$netlist"; exit 1; }; \
done; \
$(PYTHON) $(NETSIM_BENCH)/preset_flops.py --top $(1) --scope u_dut --netlist $(3) \
    --cells $(NETSIM_CELLS) $(NETSIM_MACROS) --preset $(foreach preset,$(NETSIM_RESET_PRESET),'$(preset)') \
    --output $(NETSIM_DIR)/$(1)/reset_preset.svh || exit 1; \
printf '%s\n' $(NETSIM_CELLS) $(NETSIM_MACROS) $(3) $(NETSIM_BENCH)/$(2).sv \
    +incdir+$(NETSIM_DIR)/$(1) > $(NETSIM_DIR)/$(1)/reset.f; \
$(call run_netsim,$(2),$(NETSIM_DIR)/$(1)/reset.f,$(NETSIM_DIR)/$(1)/reset.log,$(NETSIM_THREADS)); \
status=$$?; \
grep '^note\|^error\|^end:' $(NETSIM_DIR)/$(1)/reset.log; \
if [ $$status -ne 0 ] || ! grep -q '^PASS reset' $(NETSIM_DIR)/$(1)/reset.log; then \
    grep -q 'FAIL reset' $(NETSIM_DIR)/$(1)/reset.log || tail -n 20 $(NETSIM_DIR)/$(1)/reset.log; \
    echo "FAIL reset of $(1) ($$(( $$(date +%s) - start )) s)"; exit 1; \
fi; \
echo "PASS reset of $(1)$(if $(NETSIM_RESET_PRESET), with flops preset) ($$(( $$(date +%s) - start )) s)"
endef

netsim-reset-channel: $(NETSIM_CELLS)
	$(call netsim_reset,dqe_channel,reset_channel_tb,$(NETSIM_CHANNEL_NETLIST))

netsim-reset-top: $(NETSIM_CELLS)
	$(call netsim_reset,yarrow_dqe,reset_top_tb,$(NETSIM_TOP_NETLIST) $(NETSIM_CHANNEL_NETLIST))

# ------------------------------------------------------------------------------
# Self-test: each check on a broken copy of the placed partition
# ------------------------------------------------------------------------------

NETSIM_SELFTEST_DIR     := $(NETSIM_DIR)/selftest
NETSIM_SELFTEST_NETLIST ?= $(BUILD)/dqe_channel/3_place.v

NETSIM_SELFTEST_MAKE = $(MAKE) --no-print-directory NETSIM_CHANNEL_STITCH=$(NETSIM_CHANNEL_STITCH)

# Arguments: case, check, expected message
define netsim_case
@copy=$(NETSIM_SELFTEST_DIR)/$(1); \
mkdir -p $$copy; \
sed -f tests/cases/netsim_$(1).sed $(NETSIM_SELFTEST_NETLIST) > $$copy/dqe_channel.v; \
if cmp -s $$copy/dqe_channel.v $(NETSIM_SELFTEST_NETLIST); then \
    echo "FAIL $(1): the recipe changed nothing"; exit 1; \
fi; \
if $(NETSIM_SELFTEST_MAKE) $(2) NETSIM_DIR=$$copy NETSIM_CHANNEL_NETLIST=$$copy/dqe_channel.v \
        > $$copy/check.log 2>&1; then \
    echo "FAIL $(1): $(2) passed"; exit 1; \
fi; \
grep -q '$(3)' $$copy/check.log || { tail -n 10 $$copy/check.log; echo "FAIL $(1): no '$(3)'"; exit 1; }; \
echo "$(1): $(2) fails as expected: $$(grep -m1 '$(3)' $$copy/check.log)"
endef

netsim-selftest: $(NETSIM_CELLS)
	@test -f $(NETSIM_SELFTEST_NETLIST) || { echo "FAIL netsim self-test: no netlist $(NETSIM_SELFTEST_NETLIST)"; exit 1; }
	@mkdir -p $(NETSIM_SELFTEST_DIR)
	@$(NETSIM_SELFTEST_MAKE) netsim-reset-channel NETSIM_DIR=$(NETSIM_SELFTEST_DIR)/good \
	    NETSIM_CHANNEL_NETLIST=$(NETSIM_SELFTEST_NETLIST) > $(NETSIM_SELFTEST_DIR)/good.log 2>&1 \
	    || { tail -n 20 $(NETSIM_SELFTEST_DIR)/good.log; echo "FAIL netsim self-test: the good netlist fails"; exit 1; }
	@echo "good: netsim-reset-channel passes with the handshakes preset"
	$(call netsim_case,chain_cut,netsim-scan-channel,is on no chain)
	$(call netsim_case,gate_enable_cut,netsim-scan-channel,X at scan_out)
	$(call netsim_case,reset_cut,netsim-reset-channel,error: req_ready unknown)
	@echo "PASS netsim self-test: each check fails on its broken netlist"
