{
  "top": "kbd_engine",
  "files": [
    "rtl/kbd_pkg.sv",
    "rtl/common/kbd_clock_gate.sv",
    "rtl/common/kbd_fifo.sv",
    "rtl/macros/fakeram_256x128.v",
    "rtl/common/kbd_sram_256x128.sv",
    "rtl/macros/fakeram_256x64.v",
    "rtl/common/kbd_sram_256x64.sv",
    "rtl/engine/kbd_cand_list.sv",
    "rtl/engine/kbd_chan_pair.sv",
    "rtl/engine/kbd_chan_store.sv",
    "rtl/engine/kbd_eng_in.sv",
    "rtl/engine/kbd_eng_out.sv",
    "rtl/engine/kbd_llr.sv",
    "rtl/engine/kbd_qhy.sv",
    "rtl/engine/kbd_expand.sv",
    "rtl/engine/kbd_merge_sort.sv",
    "rtl/engine/kbd_search.sv",
    "rtl/engine/kbd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kbd_eng_tb",
    "files": [
      "tb/kbd_tb_pkg.sv",
      "tb/kbd_tb_stream_driver.sv",
      "tb/kbd_eng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stream",
      "+test=collide",
      "+test=banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kbd_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macros/fakeram_256x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kbd_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
