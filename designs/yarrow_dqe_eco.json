{
  "top": "yarrow_dqe",
  "files": [
    "build/yarrow_dqe_eco/source/rtl/common/dqe_clock_forward.sv",
    "build/yarrow_dqe_eco/source/rtl/common/dqe_clock_gate.sv",
    "build/yarrow_dqe_eco/source/rtl/common/dqe_reset_sync.sv",
    "build/yarrow_dqe_eco/source/rtl/common/dqe_sram_256x64.sv",
    "build/yarrow_dqe_eco/source/rtl/common/dqe_sync.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_ecc_pkg.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_cmd_issue.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_handshake.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_lane_buffer.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_lane_capture.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_req_queue.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_reset_ctrl.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_return_fifo.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_secded.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/chan_tag_fifo.sv",
    "build/yarrow_dqe_eco/source/rtl/channel/dqe_channel.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_bank.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_credit_intake.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_egress.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_event_counter.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_regs.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_slot_table.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_stripe_sched.sv",
    "build/yarrow_dqe_eco/source/rtl/top/dqe_write_xbar.sv",
    "build/yarrow_dqe_eco/source/rtl/top/yarrow_dqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ch0_phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch0_rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch0_rd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch1_phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch1_rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch1_rd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch2_phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch2_rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch2_rd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch3_phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch3_rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch3_rd_clk1",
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
      "port": "ch0_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yarrow_dqe_tb",
    "files": [
      "build/yarrow_dqe_eco/source/tb/tb_bench_pkg.sv",
      "build/yarrow_dqe_eco/source/tb/tb_credit_source.sv",
      "build/yarrow_dqe_eco/source/tb/tb_egress_sink.sv",
      "build/yarrow_dqe_eco/source/tb/tb_lane.sv",
      "build/yarrow_dqe_eco/source/tb/yarrow_dqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    },
    {
      "name": "dqe_channel"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yarrow_dqe/config.mk",
    "sdc": [
      "constraints/yarrow_dqe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-Tap FlexHtree Application in High Performance CPU Design"
    ]
  }
}
