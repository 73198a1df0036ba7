{
  "top": "kbd_top",
  "files": [
    "rtl/kbd_pkg.sv",
    "rtl/common/kbd_clock_gate.sv",
    "rtl/common/kbd_fifo.sv",
    "rtl/common/kbd_reset_sync.sv",
    "rtl/macros/fakeram_256x128.v",
    "rtl/common/kbd_sram_256x128.sv",
    "rtl/macros/fakeram_256x64.v",
    "rtl/common/kbd_sram_256x64.sv",
    "rtl/common/kbd_sync.sv",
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
    "rtl/engine/kbd_engine.sv",
    "rtl/top/kbd_cdc_link.sv",
    "rtl/top/kbd_cdc.sv",
    "rtl/top/kbd_event_count.sv",
    "rtl/top/kbd_llr_out.sv",
    "rtl/top/kbd_qr_collect.sv",
    "rtl/top/kbd_qr_multiply.sv",
    "rtl/top/kbd_qr_normalize.sv",
    "rtl/top/kbd_qr_square.sv",
    "rtl/top/kbd_qr_isqrt.sv",
    "rtl/top/kbd_qr_reciprocal.sv",
    "rtl/top/kbd_qr_step.sv",
    "rtl/top/kbd_qr.sv",
    "rtl/top/kbd_regfile.sv",
    "rtl/top/kbd_rst_pipe.sv",
    "rtl/top/kbd_rx_in.sv",
    "rtl/top/kbd_set_ctrl.sv",
    "rtl/top/kbd_spine_llr.sv",
    "rtl/top/kbd_spine_qr.sv",
    "rtl/top/kbd_spine_vec.sv",
    "rtl/top/kbd_status.sv",
    "rtl/top/kbd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "kbd_tb",
    "files": [
      "tb/kbd_tb_pkg.sv",
      "tb/kbd_tb_stream_driver.sv",
      "tb/kbd_tb_llr_sink.sv",
      "tb/kbd_tb_scoreboard.sv",
      "tb/kbd_tb_latency.sv",
      "tb/kbd_tb_ahb_master.sv",
      "tb/kbd_tb_port_checker.sv",
      "tb/kbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sets",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min +seed=3",
      "+test=ahb",
      "+test=malformed",
      "+test=clip",
      "+test=pressure",
      "+test=extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kbd_model.py",
  "macros": [
    {
      "name": "kbd_engine"
    },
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
      "constraints/kbd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvectors_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
