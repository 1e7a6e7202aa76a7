{
  "top": "vpt",
  "files": [
    "rtl/vpt_pkg.sv",
    "rtl/vpt.sv",
    "rtl/vpt_bank.sv",
    "rtl/vpt_clock_gate.sv",
    "rtl/vpt_coalesce.sv",
    "rtl/vpt_control.sv",
    "rtl/vpt_core_reset.sv",
    "rtl/vpt_dirty.sv",
    "rtl/vpt_dirty_group.sv",
    "rtl/vpt_dirty_merge.sv",
    "rtl/vpt_dirty_port.sv",
    "rtl/vpt_dirty_scan.sv",
    "rtl/vpt_front_lane.sv",
    "rtl/vpt_l2_link.sv",
    "rtl/vpt_lane_distance.sv",
    "rtl/vpt_lane_level.sv",
    "rtl/vpt_miss_check.sv",
    "rtl/vpt_miss_table.sv",
    "rtl/vpt_output.sv",
    "rtl/vpt_page_hash.sv",
    "rtl/vpt_pass_through.sv",
    "rtl/vpt_pipe.sv",
    "rtl/vpt_registers.sv",
    "rtl/vpt_regs.sv",
    "rtl/vpt_replay_buffer.sv",
    "rtl/vpt_replay_staging.sv",
    "rtl/vpt_rf128x64.sv",
    "rtl/vpt_rf64x64.sv",
    "rtl/vpt_sram_sp256x64.sv",
    "rtl/vpt_stall.sv",
    "rtl/vpt_stall_register.sv",
    "rtl/vpt_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ahb_hclk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vpt_tb",
    "files": [
      "model/vpt_ref_pkg.sv",
      "tb/vpt_bench_pkg.sv",
      "tb/vpt_tb_ahb_master.sv",
      "tb/vpt_tb_l2_responder.sv",
      "tb/vpt_tb_link_check.sv",
      "tb/vpt_tb_pass_through.sv",
      "tb/vpt_tb_raster_source.sv",
      "tb/vpt_tb_scan_sink.sv",
      "tb/vpt_tb_scoreboard.sv",
      "tb/vpt_tb_write_sink.sv",
      "tb/vpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_order",
      "+test=hot_page",
      "+test=bank_conflict",
      "+test=backpressure",
      "+test=table_full",
      "+test=dirty",
      "+test=levels",
      "+test=commands",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vpt_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
