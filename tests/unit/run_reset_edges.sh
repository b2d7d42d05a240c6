#!/bin/sh
# =============================================================================
# run_reset_edges.sh : link edges around resets, from the root
# =============================================================================
set -e
build=${BUILD_DIR:-build/unit/reset_edges}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module chan_reset_edges_tb -Mdir "$build" -o chan_reset_edges_tb \
    tb/models/ICGx2_ASAP7_75t_R.v \
    "$rtl"/common/dqe_clock_forward.sv \
    "$rtl"/common/dqe_clock_gate.sv \
    "$rtl"/common/dqe_reset_sync.sv \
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
    tests/unit/chan_reset_edges_tb.sv > "$build/build.log"

"$build/chan_reset_edges_tb" +verilator+quiet "$@" | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
