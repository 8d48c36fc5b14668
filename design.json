{
  "top": "tsu",
  "files": [
    "rtl/tsu.sv",
    "rtl/tsu_axi_master.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_distributor.sv",
    "rtl/tsu_egress.sv",
    "rtl/tsu_flop_fifo.sv",
    "rtl/tsu_insertion_sorter.sv",
    "rtl/tsu_lane.sv",
    "rtl/tsu_lane_fifo.sv",
    "rtl/tsu_merge.sv",
    "rtl/tsu_refetch.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_run_directory.sv",
    "rtl/tsu_skid_buffer.sv",
    "rtl/tsu_sram_256x128.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_sram_64x256.sv",
    "rtl/tsu_sram_64x28.sv",
    "rtl/tsu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb_parameter_buffer.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +case=random_a +seed=1",
      "+test=random +case=random_b +seed=2",
      "+test=registers",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=reset_sweep",
      "+test=directed",
      "+test=spill",
      "+test=sparse",
      "+test=steady"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
