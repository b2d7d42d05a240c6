#!/bin/sh
# Builds and runs the request queue testbench; run from the project root.
set -e
build=build/unit/req_queue
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module chan_req_queue_tb -Mdir "$build" -o chan_req_queue_tb \
    tb/models/ICGx2_ASAP7_75t_R.v \
    rtl/common/dqe_sync.sv \
    rtl/common/dqe_reset_sync.sv \
    rtl/common/dqe_clock_gate.sv \
    rtl/channel/chan_handshake.sv \
    rtl/channel/chan_req_queue.sv \
    tests/unit/chan_req_queue_tb.sv > "$build/build.log"
"$build/chan_req_queue_tb" +verilator+quiet | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -q ', 0 failed$'
