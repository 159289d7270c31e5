{
  "top": "lpddr6_mc",
  "files": [
    "rtl/lpddr6_mc_pkg.sv",
    "rtl/address_lane.sv",
    "rtl/address_map.sv",
    "rtl/axi_ingress.sv",
    "rtl/bank_scheduler.sv",
    "rtl/bank_timers.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/entry_view.sv",
    "rtl/lpddr6_mc.sv",
    "rtl/metadata_shadow.sv",
    "rtl/metadata_tracker.sv",
    "rtl/oldest_first.sv",
    "rtl/queue_entry.sv",
    "rtl/queue_pick.sv",
    "rtl/read_datapath.sv",
    "rtl/read_queue.sv",
    "rtl/refresh_control.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_64x256.sv",
    "rtl/sram_2p_32x46.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/write_datapath.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpddr6_mc_tb",
    "files": [
      "build/bench/tb/lpddr6_tb_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/bench/tb/axi_master.sv",
      "build/bench/tb/axi_scoreboard.sv",
      "build/bench/tb/lpddr6_device.sv",
      "build/bench/tb/lpddr6_mc_tb.sv",
      "build/bench/tb/register_master.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/address_map_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=zeroing",
      "+test=partial",
      "+test=ordering",
      "+test=refresh_tags",
      "+test=reset_controller",
      "+test=reset_register",
      "+test=register_port",
      "+test=errors",
      "+test=address_map",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lpddr6_mc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpddr6_mc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the McZero paper"
    ]
  }
}
