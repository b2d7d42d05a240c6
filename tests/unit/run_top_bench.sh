#!/bin/sh
# =============================================================================
# run_top_bench.sh : one run of the top-level testbench, from the root
# =============================================================================
set -e
build=${BUILD_DIR:-build/unit/top_bench}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module yarrow_dqe_tb -Mdir "$build" -o yarrow_dqe_tb \
    tb/models/ICGx2_ASAP7_75t_R.v \
    tb/models/fakeram_256x64.v \
    "$rtl"/common/dqe_clock_forward.sv \
    "$rtl"/common/dqe_clock_gate.sv \
    "$rtl"/common/dqe_reset_sync.sv \
    "$rtl"/common/dqe_sram_256x64.sv \
    "$rtl"/common/dqe_sync.sv \
    "$rtl"/channel/chan_ecc_pkg.sv \
    "$rtl"/channel/chan_cmd_issue.sv \
    "$rtl"/channel/chan_handshake.sv \
    "$rtl"/channel/chan_lane_buffer.sv \
    "$rtl"/channel/chan_lane_capture.sv \
    "$rtl"/channel/chan_req_queue.sv \
    "$rtl"/channel/chan_reset_ctrl.sv \
    "$rtl"/channel/chan_return_fifo.sv \
    "$rtl"/channel/chan_secded.sv \
    "$rtl"/channel/chan_tag_fifo.sv \
    "$rtl"/channel/dqe_channel.sv \
    "$rtl"/top/dqe_bank.sv \
    "$rtl"/top/dqe_credit_intake.sv \
    "$rtl"/top/dqe_egress.sv \
    "$rtl"/top/dqe_event_counter.sv \
    "$rtl"/top/dqe_regs.sv \
    "$rtl"/top/dqe_slot_table.sv \
    "$rtl"/top/dqe_stripe_sched.sv \
    "$rtl"/top/dqe_write_xbar.sv \
    "$rtl"/top/yarrow_dqe.sv \
    tb/tb_bench_pkg.sv \
    tb/tb_credit_source.sv \
    tb/tb_egress_sink.sv \
    tb/tb_lane.sv \
    tb/yarrow_dqe_tb.sv > "$build/build.log"

"$build/yarrow_dqe_tb" +verilator+quiet "$@" +period_ns=0.941 > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log"
! grep -q 'BENCH FAIL' "$build/run.log"
