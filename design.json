{
  "top": "nilgai_cse",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_sync_cell.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_node.sv",
    "rtl/cse_sram_tag.sv",
    "rtl/cse_sram_mac.sv",
    "rtl/cse_sram_stage.sv",
    "rtl/cse_gf64_mul.sv",
    "rtl/cse_mac.sv",
    "rtl/cse_aes_round.sv",
    "rtl/cse_aes_sched.sv",
    "rtl/cse_keystream.sv",
    "rtl/cse_node_cache.sv",
    "rtl/cse_staging.sv",
    "rtl/cse_mac_buffer.sv",
    "rtl/cse_save.sv",
    "rtl/cse_restore.sv",
    "rtl/cse_l2_port.sv",
    "rtl/cse_fb_port.sv",
    "rtl/cse_ahb.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_regs.sv",
    "rtl/nilgai_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nilgai_cse_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/nilgai_cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=rekey",
      "+test=hits",
      "+test=fresh",
      "+test=evict",
      "+test=tamper",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=latency",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/nilgai_cse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An efficient multiplier design based on the Chinese remainder theorem (bit-parallel GF(2^m) multiplication with pentanomial reduction)"
    ]
  }
}
