{
  "top": "mcg",
  "files": [
    "rtl/mcg_pkg.sv",
    "rtl/mcg_clock_gate.sv",
    "rtl/mcg_clamp.sv",
    "rtl/mcg_sync.sv",
    "rtl/mcg_sram_256x64.sv",
    "rtl/mcg_sram_64x256.sv",
    "rtl/mcg_byte_aligner.sv",
    "rtl/mcg_config_receiver.sv",
    "rtl/mcg_config_sender.sv",
    "rtl/mcg_counters.sv",
    "rtl/mcg_hash.sv",
    "rtl/mcg_mbist.sv",
    "rtl/mcg_merge.sv",
    "rtl/mcg_output_fifo.sv",
    "rtl/mcg_power_control.sv",
    "rtl/mcg_rank.sv",
    "rtl/mcg_ring_node.sv",
    "rtl/mcg_status_refresher.sv",
    "rtl/mcg_status_snapshot.sv",
    "rtl/mcg_table_bank.sv",
    "rtl/mcg_table_banks.sv",
    "rtl/mcg_table_lookup.sv",
    "rtl/mcg_verify.sv",
    "rtl/mcg_verify_lane.sv",
    "rtl/mcg_window.sv",
    "rtl/mcg_write_bus.sv",
    "rtl/mcg_core.sv",
    "rtl/mcg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "cmp_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cmp_iso_en",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcg_tb",
    "files": [
      "tb/mcg_ring_master.sv",
      "tb/mcg_wbus_checker.sv",
      "tb/mcg_bypass_tally.sv",
      "tb/mcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2 +then=two_letters",
      "+test=conflict +seed=3",
      "+test=periods +seed=4",
      "+test=long_offset +seed=5 +then=window",
      "+test=gaps +seed=6",
      "+test=config_change +seed=7",
      "+test=framing +seed=8 +then=bypass",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=isolation +seed=11",
      "+test=registers +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mcg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_positions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
