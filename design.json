{
  "top": "enargite_enc",
  "files": [
    "rtl/enc_clock_gate.sv",
    "rtl/enc_counter.sv",
    "rtl/enc_emitter.sv",
    "rtl/enc_intake.sv",
    "rtl/enc_packer.sv",
    "rtl/enc_reset_sync.sv",
    "rtl/enc_ring.sv",
    "rtl/enc_selector.sv",
    "rtl/enc_sort_code.sv",
    "rtl/enc_sort_depth.sv",
    "rtl/enc_sort_fields.sv",
    "rtl/enc_sort_insert.sv",
    "rtl/enc_sort_limit.sv",
    "rtl/enc_sort_merge.sv",
    "rtl/enc_sort_network.sv",
    "rtl/enc_sort_pack.sv",
    "rtl/enc_sort_scan.sv",
    "rtl/enc_sort_stream.sv",
    "rtl/enc_sorter.sv",
    "rtl/enc_sram_128x64.sv",
    "rtl/enc_sram_2048x39.sv",
    "rtl/enc_sram_256x128.sv",
    "rtl/enc_sram_256x256.sv",
    "rtl/enc_sram_64x256.sv",
    "rtl/enc_sync.sv",
    "rtl/enc_table_store.sv",
    "rtl/enargite_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "enc_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=random",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=directed",
      "+test=framing",
      "+test=ring",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/enargite_enc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
