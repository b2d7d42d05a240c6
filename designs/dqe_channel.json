{
  "top": "dqe_channel",
  "files": [
    "rtl/common/dqe_clock_forward.sv",
    "rtl/common/dqe_clock_gate.sv",
    "rtl/common/dqe_reset_sync.sv",
    "rtl/common/dqe_sync.sv",
    "rtl/channel/chan_ecc_pkg.sv",
    "rtl/channel/chan_cmd_issue.sv",
    "rtl/channel/chan_handshake.sv",
    "rtl/channel/chan_lane_buffer.sv",
    "rtl/channel/chan_lane_capture.sv",
    "rtl/channel/chan_req_queue.sv",
    "rtl/channel/chan_reset_ctrl.sv",
    "rtl/channel/chan_return_fifo.sv",
    "rtl/channel/chan_secded.sv",
    "rtl/channel/chan_tag_fifo.sv",
    "rtl/channel/dqe_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yarrow_dqe_tb",
    "files": [
      "rtl/common/dqe_sram_256x64.sv",
      "rtl/top/dqe_bank.sv",
      "rtl/top/dqe_credit_intake.sv",
      "rtl/top/dqe_egress.sv",
      "rtl/top/dqe_event_counter.sv",
      "rtl/top/dqe_regs.sv",
      "rtl/top/dqe_slot_table.sv",
      "rtl/top/dqe_stripe_sched.sv",
      "rtl/top/dqe_write_xbar.sv",
      "rtl/top/yarrow_dqe.sv",
      "tb/tb_bench_pkg.sv",
      "tb/tb_credit_source.sv",
      "tb/tb_egress_sink.sv",
      "tb/tb_lane.sv",
      "tb/yarrow_dqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst",
      "+test=egress_ready",
      "+test=core_reset",
      "+test=channel_reset",
      "+test=ecc",
      "+test=registers",
      "+test=refresh",
      "+test=channel_reset +seed=2",
      "+test=core_reset +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dqe_model.py",
  "macros": [
    {
      "name": "fakeram_256x64"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dqe_channel/config.mk",
    "sdc": [
      "constraints/dqe_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
